// Angora-PCS top-level testbench
module angora_pcs_tb;
  import pcs_pkg::*;
  import pcs_ref_pkg::*;

  // packet kinds at the west port
  localparam int KIND_REQUEST = 0;
  localparam int KIND_WRITE_REG = 1;
  localparam int KIND_READ_REG = 2;
  localparam int KIND_ILLEGAL = 3;

  // traffic patterns
  localparam int PATTERN_NONE = 0;
  localparam int PATTERN_STREAM = 1;
  localparam int PATTERN_RANDOM = 2;
  localparam int PATTERN_READ15 = 3;
  localparam int PATTERN_SAME = 4;
  localparam int PATTERN_TWO_BANKS = 5;
  localparam int PATTERN_COUNTS = 6;

  // minimum reset lengths of the specification
  localparam realtime RESET_FAB_MIN_NS = 20.0;
  localparam realtime RESET_SCH_MIN_NS = 5.0;

  // clk_fab edges after a reset pin falls in which the credit port may still
  // deliver. The request port must take nothing while either pin is low.
  // Under rst_fab_n the first edge may still load one whole credit, and the
  // port reads 0 from the second edge on.
  localparam int FAB_RESET_EDGES = 2;
  localparam int SCH_RESET_EDGES = 4;

  localparam int AGE_LIMIT = 5000;

  // entries per bank queue, the top's default
  localparam int QUEUE_DEPTH = 6;

  // clk_sch cycles from SRX or the end of an update until STATUS reads RUN
  localparam int SEQUENCE_SETTLE = 400;

  // STATUS sequencer codes
  localparam int STATE_RUN = 6;
  localparam int STATE_LAST = 17;

  typedef struct {
    req_pkt_t packet;
    int kind;
    bit status_override;
    logic [31:0] state_allowed;
    int open_expected;
  } send_item_t;

  // a PERR_COUNT read, checked when its credit arrives: against the count
  // model at its dispatch edge, or within low and high when at is negative
  typedef struct {
    logic [ID_W-1:0] id;
    longint at;
    int low;
    int high;
  } count_read_t;

  // one data beat of a column command, due at the data path
  typedef struct {
    realtime due;
    logic [ID_W-1:0] id;
    int generation;
    bit stale;
    int fab_epoch;
  } data_beat_t;

  // a packet between acceptance and its latest dispatch edge
  typedef struct {
    int kind;
    longint order;
    int bank;
    longint accept;
    int ahead;
    logic [ID_W-1:0] id;
    bit credited;
    bit bypass_write;
  } dispatch_item_t;

  // run settings
  string test_name;
  realtime period_a;
  realtime period_b;
  realtime period_fab;
  realtime period_scan;
  int unsigned seed;
  bit verbose;

  // clocks
  logic clk_fab;
  logic clk_hbm_a;
  logic clk_hbm_b;
  logic clk_scan;
  realtime fab_stretch;
  bit clock_b_held;
  realtime edge_a;
  realtime edge_b;
  realtime edge_fab;
  realtime edge_fab_previous;

  // ports
  logic fab_req_valid;
  logic [REQ_W-1:0] fab_req_data;
  logic fab_req_ready;
  logic fab_crd_valid;
  logic [CRD_W-1:0] fab_crd_data;
  logic [DFI_ROW_W-1:0] dfi_row_p0;
  logic [DFI_ROW_W-1:0] dfi_row_p1;
  logic [DFI_COL_W-1:0] dfi_col_p0;
  logic [DFI_COL_W-1:0] dfi_col_p1;
  logic dfi_init_start;
  logic dfi_frequency;
  logic dfi_phyupd_ack;
  logic dfi_init_complete;
  logic dfi_phyupd_req;
  logic [DP_TAG_W-1:0] dp_tag_p0;
  logic [DP_TAG_W-1:0] dp_tag_p1;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic rst_fab_n;
  logic rst_sch_n;
  logic strap_rate_lo;

  angora_pcs dut (
    .clk_fab(clk_fab),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_ready(fab_req_ready),
    .fab_crd_valid(fab_crd_valid),
    .fab_crd_data(fab_crd_data),
    .clk_hbm_a(clk_hbm_a),
    .clk_hbm_b(clk_hbm_b),
    .dfi_row_p0(dfi_row_p0),
    .dfi_row_p1(dfi_row_p1),
    .dfi_col_p0(dfi_col_p0),
    .dfi_col_p1(dfi_col_p1),
    .dfi_init_start(dfi_init_start),
    .dfi_frequency(dfi_frequency),
    .dfi_phyupd_ack(dfi_phyupd_ack),
    .dfi_init_complete(dfi_init_complete),
    .dfi_phyupd_req(dfi_phyupd_req),
    .dp_tag_p0(dp_tag_p0),
    .dp_tag_p1(dp_tag_p1),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rst_fab_n(rst_fab_n),
    .rst_sch_n(rst_sch_n),
    .strap_rate_lo(strap_rate_lo)
  );

  // reference model
  pcs_ref_channel channel;
  pcs_ref_scoreboard scoreboard;

  // register shadow, as the block will have executed it at the next packet
  logic [15:0] shadow [256];
  bit shadow_known [256];
  logic [15:0] timing_hi [NUM_TIMING];
  logic [15:0] timing_lo [NUM_TIMING];
  int injected;

  // PERR_COUNT by clk_sch edge, and the dispatch edges that the bench
  // expects in an idle FIFO
  pcs_ref_count perr_count;
  bit perr_by_edge;
  count_read_t count_reads [$];
  longint perr_seen;
  longint perr_seen_at_clear;
  int injected_at_clear;
  bit perr_range;
  longint dispatch_last;
  longint slot_free;

  int error_count;
  int error_limit;
  bit finished;

  // east port state seen by the bench
  int port_clock;
  bit switching;
  int switch_target;
  int switch_count;
  longint cycle;
  realtime last_change;
  realtime sch_fall_time;
  realtime sch_release_time;
  bit phy_reset_hold;
  bit powered;
  realtime frequency_changed_at;
  bit frequency_pending;
  realtime init_start_rise;
  realtime ack_fall_deadline;

  // PHY model
  int phy_epoch;
  int frequency_changes;
  int phy_updates;

  // front end
  send_item_t send_queue [$];
  int id_holds [4096];
  int id_beats [4096];
  int id_generation [4096];
  int id_pool;
  int next_id;
  int pattern;
  int gap_percent;
  int write_percent;
  longint stream_index;
  logic [ROW_W-1:0] stream_row;
  logic [27:0] same_addresses [4];
  bit inject_next;
  int illegal_sent;
  int counter_percent;
  bit counter_inject;
  bit reset_credit_due;
  bit fab_epoch_old;
  bit port_reopened;
  int fab_reset_edges;
  int sch_reset_edges;

  // data path model: a beat returns data_cycles after its column command
  data_beat_t data_queue [$];
  int data_cycles;
  int credit_before_data;
  int fab_epoch_count;
  bit ready_since_fab_reset;
  bit ready_early_seen;

  // STATUS expectation
  bit epoch_known;
  bit epoch_value;
  int rate_planned;
  longint sequence_cycle;

  // case bookkeeping
  longint accepted_total;
  longint last_completion_cycle;
  int old_columns;
  realtime last_stale_due;
  realtime stale_margin;
  bit sch_live_at_fall;
  realtime old_column_time;
  realtime old_column_last;
  int old_column_switches;
  realtime reset_credit_time;
  realtime credit_ready_gap;
  realtime drain_gap;
  bit reset_credit_wait;
  int sch_grace_edges;
  longint bank_last_done [NUM_BANKS];
  longint column_last_cycle [NUM_PC];
  int column_last_group [NUM_PC];
  int group_back_to_back [NUM_PC * NUM_BG];
  longint last_read [NUM_PC];
  longint half0_cycle [4096];
  longint half1_cycle [4096];
  int pattern_pc;
  int two_banks [2];
  int precharge_bank;
  int precharge_late;
  int closing_bank;
  longint closing_cycle;
  bit watch_valid;
  logic [ID_W-1:0] watch_id;
  longint watch_half0;
  int last_row_bank [NUM_PC];
  longint row_first [NUM_BANKS];
  longint activate_first [NUM_BANKS];
  int activate_bank;
  int activate_late;
  bit held_watch;
  bit held_id [4096];
  logic [ROW_W-1:0] held_row_first;
  logic [ROW_W-1:0] held_row_last;
  bit scan_check;
  realtime scan_edge;
  bit chain_active;
  int chain_pc;
  logic [ID_W-1:0] chain_id [BANKS_PER_PC];
  bit chain_write [BANKS_PER_PC];
  longint chain_done [BANKS_PER_PC];
  int chain_checked;

  // latest dispatch edges, known while no reset, self-refresh or rate
  // switch has intervened since the queues were last empty
  dispatch_item_t dispatch_pending [$];
  int bank_live [NUM_BANKS];
  bit dispatch_known;
  longint dispatch_bound;
  longint dispatch_quiet;
  longint bypass_write_bound;

  // +fault=NAME turns one expectation or input of the bench wrong, so that
  // the check of that case can be seen to fail
  string fault;

  // measurements
  longint columns_total;
  longint window_columns;
  longint window_empty [NUM_PC];
  bit window_open;
  realtime window_start;
  bit probe_active;
  bit probe_contended;
  longint probe_cycle;
  int probe_bank;
  int probe_latency;
  realtime probe_phase;
  longint refresh_seen_cycle [NUM_PC];

  // reporting
  function automatic void error(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic void note(string text);
    if (verbose) begin
      $display("%0.3f ns cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic void collect();
    while (channel.errors.size() > 0) begin
      error({"channel: ", channel.errors.pop_front()});
    end
    while (scoreboard.errors.size() > 0) begin
      error({"scoreboard: ", scoreboard.errors.pop_front()});
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    scoreboard.final_check();
    collect();
    $display("requests %0d accepted, %0d completed, %0d column commands, REFpb %0d and %0d, %0d rate switches, %0d PHY updates",
             scoreboard.accepted, scoreboard.completed, columns_total, channel.refresh_count[0],
             channel.refresh_count[1], switch_count, phy_updates);
    if (credit_ready_gap < 1.0e9) begin
      $display("shortest time from the reset credit to fab_req_ready %0.3f ns", credit_ready_gap);
    end
    if (drain_gap < 1.0e9) begin
      $display("shortest time from the last old-epoch column command to fab_req_ready %0.3f ns", drain_gap);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  initial begin
    clk_fab = 0;
    clk_hbm_a = 0;
    clk_hbm_b = 0;
    clk_scan = 0;
    fab_stretch = 0;
    clock_b_held = 0;
    if (!$value$plusargs("period_ns=%f", period_a)) begin
      period_a = 1.25;
    end
    period_b = 1.0 / 0.6;
    period_fab = 1.0;
    period_scan = 10.0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fork
      begin
        #(0.137);
        forever begin
          clk_hbm_a = 1;
          #(period_a / 2);
          clk_hbm_a = 0;
          #(period_a / 2);
        end
      end
      // Edges are placed from absolute time, so that 1 ps rounding leaves
      // clk_hbm_b at 600 MHz on average.
      begin
        realtime first_b;
        #(0.411);
        first_b = $realtime;
        for (longint n = 1; ; n++) begin
          // a held PLL restarts with a whole period
          if (clock_b_held) begin
            wait (!clock_b_held);
            first_b = $realtime - (n - 1) * period_b;
          end
          clk_hbm_b = 1;
          #(first_b + (n - 0.5) * period_b - $realtime);
          clk_hbm_b = 0;
          #(first_b + n * period_b - $realtime);
        end
      end
      begin
        #(0.293);
        forever begin
          edge_fab_previous = edge_fab;
          edge_fab = $realtime;
          clk_fab = 1;
          #(period_fab / 2);
          clk_fab = 0;
          #(period_fab / 2 + fab_stretch);
          fab_stretch = 0;
        end
      end
      begin
        forever begin
          #(period_scan / 2);
          clk_scan = ~clk_scan;
        end
      end
    join_none
  end

  function automatic realtime port_period();
    return port_clock == 1 ? period_b : period_a;
  endfunction

  // east port: unused fields are zero once clk_sch has run after a reset
  function automatic void check_fields(dfi_row_t r0, dfi_row_t r1, dfi_col_t c0, dfi_col_t c1);
    dfi_row_t words [2];
    dfi_col_t columns [2];
    words[0] = r0;
    words[1] = r1;
    columns[0] = c0;
    columns[1] = c1;
    for (int slot = 0; slot < 2; slot++) begin
      dfi_row_t w;
      w = words[slot];
      case (w.op)
        ROW_NOP: begin
          if (w != '0) begin
            error($sformatf("row NOP in p%0d with fields set (%07h)", slot, w));
          end
        end
        ROW_PRE, ROW_REFPB: begin
          if (w.row != '0) begin
            error($sformatf("%s in p%0d with a row field", row_op_name(w.op), slot));
          end
        end
        ROW_PREA, ROW_SRE, ROW_SRX: begin
          if (w.bg != '0 || w.ba != '0 || w.row != '0) begin
            error($sformatf("%s in p%0d with bank or row fields", row_op_name(w.op), slot));
          end
        end
        default: begin
        end
      endcase
      if (columns[slot].op == COL_NOP && columns[slot] != '0) begin
        error($sformatf("column NOP in p%0d with fields set", slot));
      end
    end
  endfunction

  // east port: command checker
  function automatic bit command_present(dfi_row_t r0, dfi_row_t r1, dfi_col_t c0, dfi_col_t c1, dp_tag_t t0,
                                         dp_tag_t t1);
    return r0.op != ROW_NOP || r1.op != ROW_NOP || c0.op != COL_NOP || c1.op != COL_NOP || t0.valid || t1.valid;
  endfunction

  function automatic void row_slot(longint position, dfi_row_t word);
    if (word.op == ROW_REFPB) begin
      refresh_seen_cycle[word.pc] = cycle;
      note($sformatf("REFpb %s, debt before %0d, next interval in %0d nCK", bank_name({word.pc, word.bg, word.ba}),
                     channel.refresh_owed[word.pc], channel.refresh_tick[word.pc] - position));
    end
    if (word.op == ROW_ACT) begin
      scoreboard.activate({word.pc, word.bg, word.ba}, word.row, cycle);
    end
    if (word.op == ROW_ACT || word.op == ROW_PRE) begin
      note($sformatf("%s %s row %0h", row_op_name(word.op), bank_name({word.pc, word.bg, word.ba}), word.row));
    end

    // first row commands of a case, and the last row grant of each pseudo-channel
    if (word.op == ROW_ACT || word.op == ROW_PRE || word.op == ROW_REFPB) begin
      last_row_bank[word.pc] = int'({word.pc, word.bg, word.ba});
    end
    if ((word.op == ROW_ACT || word.op == ROW_PRE) && row_first[{word.pc, word.bg, word.ba}] < 0) begin
      row_first[{word.pc, word.bg, word.ba}] = cycle;
    end
    if (word.op == ROW_ACT && activate_first[{word.pc, word.bg, word.ba}] < 0) begin
      activate_first[{word.pc, word.bg, word.ba}] = cycle;
    end
    if (word.op == ROW_ACT && int'({word.pc, word.bg, word.ba}) == activate_bank) begin
      activate_bank = -1;
      activate_late = int'(cycle - activate_ready({word.pc, word.bg, word.ba}));
    end
    if (held_watch && word.op == ROW_ACT && word.row >= held_row_first && word.row <= held_row_last) begin
      error($sformatf("ACT %s row %0h for a request behind the rate select write, before the switch ended",
                      bank_name({word.pc, word.bg, word.ba}), word.row));
    end
    if (word.op == ROW_PRE && int'({word.pc, word.bg, word.ba}) == closing_bank && closing_cycle < 0) begin
      closing_cycle = cycle;
    end
    if (word.op == ROW_PRE && int'({word.pc, word.bg, word.ba}) == precharge_bank) begin
      precharge_bank = -1;
      precharge_late = int'(cycle - precharge_ready({word.pc, word.bg, word.ba}));
    end
    channel.row_command(position, word);
  endfunction

  function automatic void column_slot(int pc, dfi_col_t word, dp_tag_t tag);
    logic [ROW_W-1:0] row;
    if (word.op == 2'd3) begin
      error($sformatf("unused column opcode 3 in slot p%0d", pc));
      return;
    end
    if (word.op == COL_NOP) begin
      if (tag.valid) begin
        error($sformatf("data-path tag p%0d valid without a column command", pc));
      end
      return;
    end
    row = channel.column_command(2 * cycle + pc, pc, word);
    note($sformatf("%s %s row %0h col %0d ID %0h", word.op == COL_WR ? "WR" : "RD",
                   bank_name({pc[0], word.bg, word.ba}), row, word.col, tag.id));
    data_issue(tag, row, pc, word);
    scoreboard.column(pc, word, tag, row, cycle, $realtime, port_reopened);
    if (tag.half) begin
      bank_last_done[bank_index(pc[0], word.bg, word.ba)] = cycle;
    end
    if (column_last_cycle[pc] == cycle - 1 && column_last_group[pc] == int'(word.bg)) begin
      group_back_to_back[NUM_BG * pc + int'(word.bg)]++;
    end
    column_last_cycle[pc] = cycle;
    column_last_group[pc] = word.bg;
    if (word.op == COL_RD && !tag.half) begin
      last_read[pc] = cycle;
    end
    if (!tag.half) begin
      half0_cycle[tag.id] = cycle;
    end else begin
      half1_cycle[tag.id] = cycle;
    end

    // PERR_COUNT takes a parity error at the edge after the last half
    if (tag.half && tag.perr) begin
      perr_seen++;
      perr_count.count(cycle + 1, 1);
    end
    if (chain_active && pc == chain_pc) begin
      chain_column(tag, word);
    end
    if (held_watch && held_id[tag.id] && !tag.half) begin
      error($sformatf("first half of ID %0h, a request behind the rate select write, before the switch ended",
                      tag.id));
    end
    if (watch_valid && tag.id == watch_id && !tag.half && word.op == COL_WR && watch_half0 < 0) begin
      watch_half0 = cycle;
    end
    columns_total++;
    if (window_open) begin
      window_columns++;
    end
  endfunction

  // earliest cycle at which a precharge of the bank may reach the port, from
  // tRAS, tWTP and tRTP converted as the row-related values are
  function automatic longint precharge_ready(int b);
    longint ready;
    longint from_write;
    longint from_read;
    ready = channel.act_at[b] / 2 + channel.timing[T_RAS] / 2 + 1;
    from_write = channel.write_at[b] / 2 + channel.timing[T_WTP] / 2 + 1;
    from_read = channel.read_at[b] / 2 + channel.timing[T_RTP] / 2 + 1;
    if (from_write > ready) begin
      ready = from_write;
    end
    if (from_read > ready) begin
      ready = from_read;
    end
    return ready;
  endfunction

  // earliest cycle at which an activate of the bank may reach the port, from
  // tRC, tRP and tRFCpb in that bank
  function automatic longint activate_ready(int b);
    longint ready;
    longint from_precharge;
    longint from_refresh;
    ready = channel.act_at[b] / 2 + channel.timing[T_RC] / 2 + 1;
    from_precharge = channel.pre_at[b] / 2 + channel.timing[T_RP] / 2 + 1;
    from_refresh = channel.refresh_at[b] / 2 + channel.timing[T_RFCPB] / 2 + 1;
    if (from_precharge > ready) begin
      ready = from_precharge;
    end
    if (from_refresh > ready) begin
      ready = from_refresh;
    end
    return ready;
  endfunction

  // A beat of a request that an earlier clk_fab reset made old must be back
  // before the link reopens, and a current beat must find its ID still held.
  function automatic void data_issue(dp_tag_t tag, logic [ROW_W-1:0] row, int pc, dfi_col_t word);
    data_beat_t beat;
    longint s;
    s = scoreboard.find(tag.id, bank_index(pc[0], word.bg, word.ba), row, word.col[COL_W-1:1]);
    if (s >= 0 && word.col[0] && dispatch_known && !scoreboard.requests[s].voided) begin
      dispatch_retire(bank_index(pc[0], word.bg, word.ba), s);
    end
    beat.due = $realtime + data_cycles * port_period();
    beat.id = tag.id;
    beat.generation = id_generation[tag.id];
    beat.fab_epoch = fab_epoch_count;
    beat.stale = s >= 0 && scoreboard.requests[s].old_epoch;
    if (s >= 0 && !beat.stale && !scoreboard.requests[s].voided) begin
      if (id_holds[tag.id] == 0) begin
        error($sformatf("column command for ID %0h, which the front end holds no longer", tag.id));
      end
      id_beats[tag.id]++;
    end
    if (s >= 0 && !scoreboard.requests[s].voided) begin
      if (fault == "DR17") begin
        beat.due = $realtime + 2 * shadow[REG_DATA_DRAIN] * port_period();
      end
      data_queue.push_back(beat);
    end
    if (beat.stale) begin
      old_columns++;
      old_column_time = $realtime - 0.001;
      old_column_last = old_column_time;
      old_column_switches = switch_count;
      if (beat.due > last_stale_due) begin
        last_stale_due = beat.due;
      end
    end
  endfunction

  function automatic void data_return();
    while (data_queue.size() > 0 && data_queue[0].due <= $realtime) begin
      data_beat_t beat;
      beat = data_queue.pop_front();
      if (beat.stale || beat.fab_epoch != fab_epoch_count) begin
        if (ready_since_fab_reset) begin
          error($sformatf("data of old-epoch ID %0h returns after fab_req_ready rose", beat.id));
        end
      end else begin
        if (id_generation[beat.id] != beat.generation) begin
          error($sformatf("data of ID %0h returns after the front end gave the ID to a new request", beat.id));
        end
        if (id_beats[beat.id] > 0) begin
          id_beats[beat.id]--;
        end
      end
    end
  endfunction

  function automatic void east_edge(int source);
    dfi_row_t r0;
    dfi_row_t r1;
    dfi_col_t c0;
    dfi_col_t c1;
    dp_tag_t t0;
    dp_tag_t t1;
    bit busy;
    bit pair_op;
    if (finished || (source != port_clock && !switching)) begin
      return;
    end
    r0 = dfi_row_p0;
    r1 = dfi_row_p1;
    c0 = dfi_col_p0;
    c1 = dfi_col_p1;
    t0 = dp_tag_p0;
    t1 = dp_tag_p1;
    busy = command_present(r0, r1, c0, c1, t0, t1);
    if (source == port_clock) begin
      cycle++;
      channel.advance(2 * cycle);
    end
    if (!powered) begin
      return;
    end
    if (source == port_clock) begin
      dispatch_step();
    end

    // a pin that falls in this very time step is checked 1 ps later
    if (!rst_sch_n) begin
      if (busy && $realtime > sch_fall_time) begin
        error("command or tag valid on the east port while rst_sch_n is low");
      end
      collect();
      return;
    end

    // after a clk_sch reset the east fields clear on the first clk_sch edge
    if ($realtime - sch_release_time > 15.0) begin
      check_fields(r0, r1, c0, c1);
      if ($realtime - sch_release_time < 16.0 + port_period()) begin
        if (dfi_frequency != strap_rate_lo || dfi_init_start || dfi_phyupd_ack) begin
          error("dfi_frequency, dfi_init_start or dfi_phyupd_ack not at its reset value after rst_sch_n");
        end
      end
    end
    if (frequency_pending && $realtime - frequency_changed_at > 16 * port_period()) begin
      frequency_pending = 0;
      error("dfi_init_start did not follow the dfi_frequency change within 16 cycles");
    end
    if (switching || channel.self_refresh[0] || channel.self_refresh[1] || dfi_phyupd_req || dfi_phyupd_ack ||
        rate_planned != port_clock) begin
      sequence_cycle = cycle;
    end
    if (ack_fall_deadline > 0 && $realtime > ack_fall_deadline && dfi_phyupd_ack) begin
      ack_fall_deadline = 0;
      error("dfi_phyupd_ack still high four cycles after dfi_phyupd_req fell");
    end

    if (window_open && source == port_clock) begin
      window_empty[0] += c0.op == COL_NOP;
      window_empty[1] += c1.op == COL_NOP;
    end
    if (!busy) begin
      collect();
      return;
    end
    if (switching) begin
      error("command during the DFI frequency change");
    end
    if (!dfi_init_complete) begin
      error("command while dfi_init_complete is low");
    end
    if (dfi_phyupd_ack) begin
      error("command while dfi_phyupd_ack is high");
    end

    // latency probe: the activate that the probe needs, alone on the port
    if (probe_active) begin
      if (r0.op == ROW_ACT && int'({r0.pc, r0.bg, r0.ba}) == probe_bank) begin
        probe_active = 0;
        probe_latency = int'(cycle - probe_cycle);
      end else begin
        probe_contended = 1;
      end
    end

    // PREA, SRE and SRX go to both pseudo-channels in one cycle
    pair_op = r0.op == ROW_PREA || r0.op == ROW_SRE || r0.op == ROW_SRX;
    if (pair_op && (r1.op != r0.op || r0.pc != 0 || r1.pc != 1)) begin
      error($sformatf("%s for PC%0d in p0 without the same command for PC1 in p1", row_op_name(r0.op), r0.pc));
    end else if (!pair_op && (r1.op == ROW_PREA || r1.op == ROW_SRE || r1.op == ROW_SRX)) begin
      error($sformatf("%s in p1 without the same command for PC0 in p0", row_op_name(r1.op)));
    end

    // row slots
    if (r0.op == ROW_ACT) begin
      if (r1.op != ROW_ACT2 || r1.pc != r0.pc || r1.bg != r0.bg || r1.ba != r0.ba || r1.row != r0.row) begin
        error($sformatf("ACT in p0 without a matching ACT2 in p1 (p1 %s)", row_op_name(r1.op)));
      end
      row_slot(2 * cycle, r0);
    end else begin
      if (r0.op == ROW_ACT2) begin
        error("ACT2 in row slot p0");
      end else if (r0.op != ROW_NOP) begin
        row_slot(2 * cycle, r0);
      end
      if (r1.op == ROW_ACT || r1.op == ROW_ACT2) begin
        error($sformatf("%s in row slot p1", row_op_name(r1.op)));
      end
    end

    // column slots, in position order
    column_slot(0, c0, t0);
    if (r0.op != ROW_ACT && r1.op != ROW_NOP && r1.op != ROW_ACT && r1.op != ROW_ACT2) begin
      row_slot(2 * cycle + 1, r1);
    end
    column_slot(1, c1, t1);
    collect();
  endfunction

  always @(posedge clk_hbm_a) begin
    edge_a = $realtime;
    #0.001;
    east_edge(0);
  end

  always @(posedge clk_hbm_b) begin
    edge_b = $realtime;
    #0.001;
    east_edge(1);
  end

  // clk_sch seen through the change times of the east outputs: every change
  // sits on an edge of the running source, and two rising edges less than a
  // period apart would need a phase shorter than half of it
  always @(dfi_row_p0 or dfi_row_p1 or dfi_col_p0 or dfi_col_p1 or dp_tag_p0 or dp_tag_p1 or dfi_init_start or
           dfi_phyupd_ack or dfi_frequency) begin
    realtime now;
    realtime minimum;
    now = $realtime;
    minimum = period_a < period_b ? period_a : period_b;
    if (powered && rst_sch_n && now > sch_fall_time && now > sch_release_time) begin
      bit on_a;
      bit on_b;
      on_a = (now - edge_a) < 0.0005;
      on_b = (now - edge_b) < 0.0005;
      if (!(on_a || on_b)) begin
        error("east outputs change away from every clk_hbm edge");
      end else if (!switching && !(port_clock == 0 ? on_a : on_b)) begin
        error($sformatf("east outputs change on clk_hbm_%s while the scheduler runs on clk_hbm_%s",
                        on_a ? "a" : "b", port_clock == 0 ? "a" : "b"));
      end
      if (last_change > sch_release_time && now != last_change && now - last_change < minimum - 0.002) begin
        error($sformatf("east outputs change %0.3f ns apart, so a clk_sch phase is shorter than %0.3f ns",
                        now - last_change, minimum / 2));
      end
      last_change = now;
    end
  end

  // PHY model: reset and initialization
  always @(negedge rst_sch_n) begin
    phy_epoch++;
    dfi_init_complete = 0;
    #0.001;
    if (powered && (command_present(dfi_row_p0, dfi_row_p1, dfi_col_p0, dfi_col_p1, dp_tag_p0, dp_tag_p1) ^
                    (fault == "DR20"))) begin
      error("east port not idle at once when rst_sch_n falls");
    end
    if (powered && !phy_controls_reset()) begin
      error($sformatf("PHY controls not at their reset values at once when rst_sch_n falls (%s)", phy_controls()));
    end
  end

  always @(posedge rst_sch_n) begin
    fork
      phy_set_init_complete(phy_epoch, 60.0, 1);
    join_none
  end

  task automatic phy_set_init_complete(int epoch, realtime delay, logic value);
    #(delay);
    if (epoch == phy_epoch && rst_sch_n) begin
      dfi_init_complete = value;
    end
  endtask

  // PHY controls from the fall of rst_sch_n until the reset credit
  // The idle gate sets them at the fall itself, and the post-reset sequence
  // leaves them alone, so they may change only in the time step of the fall.
  function automatic bit phy_controls_reset();
    return !dfi_init_start && !dfi_phyupd_ack && dfi_frequency == strap_rate_lo;
  endfunction

  function automatic string phy_controls();
    return $sformatf("dfi_init_start %0d dfi_phyupd_ack %0d dfi_frequency %0d strap_rate_lo %0d", dfi_init_start,
                     dfi_phyupd_ack, dfi_frequency, strap_rate_lo);
  endfunction

  function automatic string phy_hold_phase();
    if (rst_sch_n) begin
      return "after rst_sch_n before the reset credit";
    end
    return "while rst_sch_n is low";
  endfunction

  always @(dfi_init_start or dfi_phyupd_ack) begin
    realtime now;
    now = $realtime;
    #0.001;
    if (powered && !finished && phy_reset_hold && now != sch_fall_time) begin
      error($sformatf("dfi_init_start or dfi_phyupd_ack changes %s (%s)", phy_hold_phase(), phy_controls()));
    end
  end

  always @(posedge clk_fab) begin
    if (powered && !finished && phy_reset_hold && $realtime > sch_fall_time && !phy_controls_reset()) begin
      error($sformatf("PHY controls not at their reset values %s (%s)", phy_hold_phase(), phy_controls()));
    end
  end

  // PHY model: DFI frequency change
  always @(dfi_frequency) begin
    realtime now;
    now = $realtime;
    note($sformatf("dfi_frequency %0d", dfi_frequency));
    #0.001;
    if (powered && !finished) begin
      if (!rst_sch_n) begin
        if (now != sch_fall_time) begin
          error("dfi_frequency changes while rst_sch_n is low");
        end
      end else if (phy_reset_hold) begin
        error("dfi_frequency changes after rst_sch_n before the reset credit");
      end else if (dfi_init_start && init_start_rise < now) begin
        error("dfi_frequency changes while dfi_init_start is high");
      end else if (!channel.all_self_refresh()) begin
        error("dfi_frequency changes outside self-refresh");
      end else begin
        frequency_changed_at = now;
        frequency_pending = 1;
      end
    end
  end

  always @(posedge dfi_init_start) begin
    realtime now;
    now = $realtime;
    init_start_rise = now;
    note("dfi_init_start rises");
    #0.002;
    if (rst_sch_n && powered && !finished) begin
      frequency_changes++;
      switch_target = dfi_frequency;
      if (!frequency_pending) begin
        error("dfi_init_start rises without a new dfi_frequency");
      end else if (now - frequency_changed_at < port_period() - 0.002) begin
        error($sformatf("dfi_init_start rises %0.3f ns after dfi_frequency changed, at least one cycle required",
                        now - frequency_changed_at));
      end
      frequency_pending = 0;
      if (!channel.all_self_refresh()) begin
        error("dfi_init_start rises before both pseudo-channels are in self-refresh");
      end
      if (int'(dfi_frequency) == port_clock) begin
        error("DFI frequency change to the rate already running");
      end
      if (!dfi_init_complete) begin
        error("dfi_init_start rises while dfi_init_complete is low");
      end
      if (dfi_phyupd_ack) begin
        error("rate switch during a PHY update");
      end
      switching = 1;
      fork
        phy_set_init_complete(phy_epoch, 15.0, 0);
      join_none
    end
  end

  always @(negedge dfi_init_start) begin
    note("dfi_init_start falls");
    if (rst_sch_n && switching && !finished) begin
      bit on_new;
      if (dfi_init_complete) begin
        error("dfi_init_start falls before the PHY lowered dfi_init_complete");
      end
      on_new = switch_target == 1 ? ($realtime - edge_b) < 0.0005 : ($realtime - edge_a) < 0.0005;
      if (!on_new) begin
        error("dfi_init_start does not fall on the new clock");
      end
      port_clock = switch_target;
      switching = 0;
      switch_count++;
      load_timing();
      fork
        phy_set_init_complete(phy_epoch, 25.0, 1);
      join_none
    end
  end

  // PHY model: update handshake
  always @(posedge dfi_phyupd_ack) begin
    note("dfi_phyupd_ack rises");
    if (powered && rst_sch_n) begin
      if (!dfi_phyupd_req) begin
        error("dfi_phyupd_ack rises without dfi_phyupd_req");
      end
      if (switching || channel.self_refresh[0] || channel.self_refresh[1]) begin
        error("dfi_phyupd_ack rises during a rate switch");
      end
    end
  end

  always @(negedge dfi_phyupd_req) begin
    ack_fall_deadline = powered && dfi_phyupd_ack ? $realtime + 5 * port_period() : 0;
  end

  always @(negedge dfi_phyupd_ack) begin
    note("dfi_phyupd_ack falls");
    ack_fall_deadline = 0;
  end

  // timing set of the running clock, into the channel model
  function automatic void load_timing();
    for (int i = 0; i < NUM_TIMING; i++) begin
      channel.timing[i] = port_clock == 1 ? timing_lo[i] : timing_hi[i];
    end
    channel.set_ref_limit(shadow[REG_REF_LIMIT], 2 * cycle);
    scoreboard.bypass_settle(shadow[REG_BYPASS_LIMIT]);
  endfunction

  // register shadow at reset
  function automatic void shadow_reset();
    for (int i = 0; i < 256; i++) begin
      shadow[i] = '0;
      shadow_known[i] = 0;
    end
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_STATUS] = {15'd0, strap_rate_lo};
    shadow[REG_RATE_SEL] = {15'd0, strap_rate_lo};
    shadow[REG_QOS_URGENT] = QOS_URGENT_RESET;
    shadow[REG_WAIT_LIMIT] = WAIT_LIMIT_RESET;
    shadow[REG_BYPASS_LIMIT] = BYPASS_LIMIT_RESET;
    shadow[REG_REF_LIMIT] = REF_LIMIT_RESET;
    shadow[REG_ERR_INJECT] = '0;
    shadow[REG_PERR_COUNT] = '0;
    shadow[REG_ILLEGAL_COUNT] = '0;
    shadow[REG_DATA_DRAIN] = DATA_DRAIN_RESET;
    for (int i = 0; i <= REG_DATA_DRAIN; i++) begin
      shadow_known[i] = 1;
    end
    for (int i = 0; i < NUM_TIMING; i++) begin
      timing_hi[i] = timing_reset_value(1'b0, i);
      timing_lo[i] = timing_reset_value(1'b1, i);
      shadow[REG_TIMING_HI + i] = timing_hi[i];
      shadow[REG_TIMING_LO + i] = timing_lo[i];
      shadow_known[REG_TIMING_HI + i] = 1;
      shadow_known[REG_TIMING_LO + i] = 1;
    end
    illegal_sent = 0;
    injected = 0;
    inject_next = 0;
  endfunction

  // front end: IDs and packets
  function automatic bit id_free(int id);
    return id_holds[id] == 0 && id_beats[id] == 0;
  endfunction

  function automatic bit pool_has_free();
    for (int id = 0; id < id_pool; id++) begin
      if (id_free(id)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [ID_W-1:0] allocate_id();
    int range;
    range = id_pool > 0 ? id_pool : 4096;
    for (int k = 0; k < range; k++) begin
      int id;
      id = (next_id + k) % range;
      if (id_free(id)) begin
        id_holds[id]++;
        id_generation[id]++;
        next_id = (id + 1) % range;
        return id[ID_W-1:0];
      end
    end
    error("front end ran out of IDs");
    return '0;
  endfunction

  // A request's ID is free again only once its credit and its last data beat
  // have both arrived, because the credit may come first.
  function automatic void release_id(logic [ID_W-1:0] id);
    if (id_holds[id] > 0) begin
      id_holds[id]--;
    end
    if (fault == "P6") begin
      id_beats[id] = 0;
    end
  endfunction

  // the last pushed packet takes an ID that is already outstanding
  function automatic void share_last_id(logic [ID_W-1:0] shared);
    logic [ID_W-1:0] own;
    own = send_queue[send_queue.size() - 1].packet.id;
    id_holds[own]--;
    id_holds[shared]++;
    send_queue[send_queue.size() - 1].packet.id = shared;
  endfunction

  function automatic void push_request(logic [27:0] addr, logic write, logic [3:0] qos);
    send_item_t item;
    item.packet.ptype = PTYPE_REQUEST;
    item.packet.wbuf = $urandom_range(31);
    item.packet.qos = qos;
    item.packet.id = allocate_id();
    item.packet.write = write;
    item.packet.addr = addr;
    item.kind = KIND_REQUEST;
    item.status_override = 0;
    send_queue.push_back(item);
  endfunction

  function automatic void push_config(int kind, logic [1:0] ptype, logic [27:0] addr);
    send_item_t item;
    item.packet.ptype = ptype;
    item.packet.wbuf = $urandom_range(31);
    item.packet.qos = $urandom_range(15);
    item.packet.id = allocate_id();
    item.packet.write = $urandom_range(1);
    item.packet.addr = addr;
    item.kind = kind;
    item.status_override = 0;
    send_queue.push_back(item);
  endfunction

  function automatic void push_write_reg(logic [7:0] address, logic [15:0] value);
    push_config(register_writable(address) ? KIND_WRITE_REG : KIND_ILLEGAL, PTYPE_CFG_WRITE,
                {4'h0, address, value});
  endfunction

  function automatic void push_read_reg(logic [7:0] address);
    push_config(register_exists(address) ? KIND_READ_REG : KIND_ILLEGAL, PTYPE_CFG_READ,
                {4'h0, address, 16'(($urandom_range(3) == 0) ? $urandom_range(65535) : 0)});
  endfunction

  // next packet of the running traffic pattern
  function automatic void push_traffic();
    int bank;
    logic [ROW_W-1:0] row;
    logic [PAIR_W-1:0] pair;
    if (counter_percent > 0 && $urandom_range(99) < counter_percent) begin
      if (counter_inject && $urandom_range(1) == 0) begin
        push_write_reg(REG_ERR_INJECT, 16'd1);
      end else begin
        push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
      end
    end
    case (pattern)
      PATTERN_STREAM: begin
        bank = int'(stream_index % 32);
        pair = (stream_index / 32) % 16;
        push_request(make_addr(bank, stream_row, pair), $urandom_range(99) < write_percent, $urandom_range(15));
        stream_index++;
      end
      PATTERN_RANDOM: begin
        bank = $urandom_range(31);
        row = stream_row + $urandom_range(2);
        pair = $urandom_range(15);
        push_request(make_addr(bank, row, pair), $urandom_range(99) < write_percent, $urandom_range(15));
      end
      PATTERN_READ15: begin
        bank = BANKS_PER_PC * pattern_pc + 1 + int'(stream_index % 15);
        pair = (stream_index / 15) % 16;
        push_request(make_addr(bank, stream_row, pair), 0, 4'hF);
        stream_index++;
      end
      PATTERN_TWO_BANKS: begin
        bank = two_banks[stream_index % 2];
        pair = (stream_index / 2) % 16;
        push_request(make_addr(bank, stream_row, pair), $urandom_range(99) < write_percent, $urandom_range(15));
        stream_index++;
      end
      PATTERN_SAME: begin
        push_request(same_addresses[$urandom_range(3)], $urandom_range(1), $urandom_range(15));
      end
      PATTERN_COUNTS: begin
        bank = int'(stream_index % 32);
        pair = (stream_index / 32) % 16;
        push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
        push_write_reg(REG_ERR_INJECT, 16'd1);
        push_request(make_addr(bank, stream_row, pair), 0, 4'h2);
        stream_index++;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic logic [31:0] states(int first, int last);
    logic [31:0] set;
    set = '0;
    for (int i = first; i <= last; i++) begin
      set[i] = 1;
    end
    return set;
  endfunction

  // STATUS as dispatch will read it: the sequencer code is RUN unless a
  // rate switch or PHY update may be running when the read reaches D
  function automatic void expect_status(send_item_t item, inout ref_config_t wanted);
    bit quiet;
    quiet = rate_planned == port_clock && !switching && !channel.self_refresh[0] && !channel.self_refresh[1] &&
            !dfi_phyupd_req && !dfi_phyupd_ack && cycle - sequence_cycle > SEQUENCE_SETTLE;
    wanted.check_value = 1;
    wanted.value = {7'd0, 5'(STATE_RUN), 1'b0, epoch_value, 1'b1, port_clock[0]};
    wanted.mask = 16'hFE0A;
    if (epoch_known) begin
      wanted.mask[2] = 1;
    end
    if (quiet) begin
      wanted.mask[0] = 1;
    end
    wanted.state_allowed = quiet ? states(STATE_RUN, STATE_RUN) : states(STATE_RUN, STATE_LAST);
    if (item.status_override) begin
      wanted.state_allowed = item.state_allowed;
      if (item.open_expected >= 0) begin
        wanted.mask[0] = 1;
        wanted.value[0] = item.open_expected[0];
      end
    end
    if (fault == "STATUS") begin
      wanted.value[1] = 0;
    end
  endfunction

  // Dispatch edge of an accepted packet, in the count of cycle. S1 and S2
  // take the two clk_sch edges after the accepting clk_fab edge and D the
  // third, a packet waits one edge behind the one ahead of it, and a
  // read-back or error credit waits for the slot, which takes one on every
  // second edge at most. Full banks and rate sequences are not modelled, so
  // the edge is exact only where neither holds the FIFO head.
  function automatic longint dispatch_edge(int kind);
    longint at;
    bit slot;
    slot = kind == KIND_READ_REG || kind == KIND_ILLEGAL;
    at = cycle + 3;
    if (at <= dispatch_last) begin
      at = dispatch_last + 1;
    end
    if (slot && at < slot_free) begin
      at = slot_free;
    end
    dispatch_last = at;
    if (slot) begin
      slot_free = at + 2;
    end
    return at;
  endfunction

  // A request's last half leaves an entry free for the requests behind it.
  function automatic void dispatch_retire(int bank, longint order);
    bank_live[bank]--;
    foreach (dispatch_pending[i]) begin
      if (dispatch_pending[i].kind == KIND_REQUEST && dispatch_pending[i].bank == bank &&
          dispatch_pending[i].order > order) begin
        dispatch_pending[i].ahead--;
      end
    end
  endfunction

  function automatic bit queues_empty();
    if (scoreboard.configs.size() > 0) begin
      return 0;
    end
    foreach (scoreboard.requests[s]) begin
      if (!scoreboard.requests[s].voided && scoreboard.requests[s].halves < 2) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Latest dispatch edge of the FIFO head, where dispatch_edge gives the
  // earliest. The head leaves no later than four edges after its accepting
  // edge, one edge after the packet ahead, and for a request one edge after
  // the port shows the last half that frees an entry of its bank, which is
  // one edge later than the specification's earliest. A read-back or error
  // packet counts only once its credit is back, because its slot can wait on
  // the credit FIFO. A BYPASS_LIMIT write holds for grants from the second
  // edge after D, which reach the port four cycles after D.
  function automatic void dispatch_step();
    dispatch_item_t head;
    if (!rst_sch_n || !rst_fab_n || switching || channel.self_refresh[0] || channel.self_refresh[1]) begin
      dispatch_known = 0;
      dispatch_pending.delete();
      dispatch_quiet = cycle;
      return;
    end
    if (!dispatch_known) begin
      if (cycle % 16 == 0 && cycle - dispatch_quiet > 8 && queues_empty()) begin
        dispatch_known = 1;
        dispatch_bound = cycle;
        foreach (bank_live[b]) begin
          bank_live[b] = 0;
        end
        scoreboard.bypass_settle(shadow[REG_BYPASS_LIMIT]);
      end
      return;
    end
    if (dispatch_pending.size() == 0 || cycle <= dispatch_bound) begin
      return;
    end
    head = dispatch_pending[0];
    if (cycle < head.accept + 4) begin
      return;
    end
    if (head.kind == KIND_REQUEST && head.ahead >= QUEUE_DEPTH) begin
      return;
    end
    if ((head.kind == KIND_READ_REG || head.kind == KIND_ILLEGAL) && !head.credited) begin
      return;
    end
    void'(dispatch_pending.pop_front());
    dispatch_bound = cycle;
    if (head.bypass_write) begin
      bypass_write_bound = cycle;
      scoreboard.bypass_executed(cycle + 4);
    end
  endfunction

  // a packet taken by the port
  function automatic void accepted(send_item_t item);
    logic [7:0] address;
    bit dropped;
    longint at;
    ref_config_t wanted;
    address = item.packet.addr[23:16];
    dropped = !rst_sch_n || !rst_fab_n;
    dispatch_quiet = cycle;
    note($sformatf("accept kind %0d ID %0h address %07h write %0d%s", item.kind, item.packet.id, item.packet.addr,
                   item.packet.write, dropped ? " (dropped by the reset)" : ""));
    if (dropped) begin
      if (item.kind == KIND_REQUEST) begin
        scoreboard.accept(item.packet.addr, item.packet.write, item.packet.id, item.packet.qos, item.packet.wbuf,
                          0, cycle, 1);
      end
      return;
    end
    wanted.id = item.packet.id;
    wanted.is_error = 0;
    wanted.reg_addr = address;
    wanted.write = item.packet.write;
    wanted.wbuf = item.packet.wbuf;
    wanted.check_value = 0;
    wanted.value = '0;
    wanted.mask = 16'hFFFF;
    wanted.state_allowed = '0;
    accepted_total++;
    at = dispatch_edge(item.kind);
    if (dispatch_known) begin
      dispatch_item_t pending;
      pending.kind = item.kind;
      pending.order = scoreboard.next_order;
      pending.bank = addr_bank(item.packet.addr);
      pending.accept = cycle;
      pending.ahead = 0;
      pending.id = item.packet.id;
      pending.credited = 0;
      pending.bypass_write = item.kind == KIND_WRITE_REG && address == REG_BYPASS_LIMIT;
      if (item.kind == KIND_REQUEST) begin
        pending.ahead = bank_live[pending.bank];
        bank_live[pending.bank]++;
      end
      dispatch_pending.push_back(pending);
    end
    case (item.kind)
      KIND_REQUEST: begin
        scoreboard.accept(item.packet.addr, item.packet.write, item.packet.id, item.packet.qos, item.packet.wbuf,
                          inject_next, cycle, 0);
        if (inject_next) begin
          injected++;
          inject_next = 0;
          shadow[REG_ERR_INJECT] = '0;
        end
      end
      KIND_WRITE_REG: begin
        release_id(item.packet.id);
        if (address == REG_PERR_COUNT) begin
          perr_count.clear(at);
          perr_seen_at_clear = perr_seen;
          injected_at_clear = injected;
        end
        write_register(address, item.packet.addr[15:0]);
      end
      KIND_READ_REG: begin
        wanted.check_value = shadow_known[address];
        wanted.value = shadow[address];
        if (address == REG_STATUS) begin
          expect_status(item, wanted);
        end
        if (address == REG_PERR_COUNT && perr_by_edge) begin
          count_read_t read;
          wanted.check_value = 0;
          read.id = item.packet.id;
          read.at = perr_range ? -1 : at;
          read.low = injected - injected_at_clear;
          read.high = int'(perr_seen - perr_seen_at_clear);
          count_reads.push_back(read);
        end
        scoreboard.accept_config(wanted);
      end
      default: begin
        wanted.is_error = 1;
        if (fault == "ERROR_CREDIT") begin
          wanted.wbuf = ~wanted.wbuf;
        end
        scoreboard.accept_config(wanted);
        illegal_sent++;
        shadow[REG_ILLEGAL_COUNT] = count_next(shadow[REG_ILLEGAL_COUNT], 0, 1);
      end
    endcase
  endfunction

  // tREFIpb is a maximum, every other value a minimum
  function automatic void loosen(int index, logic [15:0] value);
    if (index == T_REFIPB ? value > channel.timing[index] : value < channel.timing[index]) begin
      channel.timing[index] = value;
    end
  endfunction

  // Writes take effect some cycles after acceptance, so the model keeps the
  // looser of the old and new values until load_timing is called again.
  function automatic void write_register(logic [7:0] address, logic [15:0] value);
    case (address)
      REG_RATE_SEL, REG_ERR_INJECT: begin
        value = value & 16'h0001;
      end
      REG_QOS_URGENT, REG_BYPASS_LIMIT: begin
        value = value & 16'h000F;
      end
      REG_WAIT_LIMIT: begin
        value = value & 16'h03FF;
      end
      REG_REF_LIMIT: begin
        value = value & 16'h000F;
        value = value == 0 ? 16'd1 : value > 8 ? 16'd8 : value;
      end
      REG_PERR_COUNT, REG_ILLEGAL_COUNT: begin
        value = count_next(shadow[address], 1, 0);
        shadow_known[address] = 1;
      end
      default: begin
      end
    endcase
    shadow[address] = value;
    if (address == REG_RATE_SEL) begin
      rate_planned = value[0];
    end
    if (address == REG_ERR_INJECT) begin
      inject_next = value[0];
    end else if (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) begin
      int i;
      i = address - REG_TIMING_HI;
      if (port_clock == 0) begin
        loosen(i, value);
      end
      timing_hi[i] = value;
    end else if (address >= REG_TIMING_LO && address < REG_TIMING_LO + NUM_TIMING) begin
      int i;
      i = address - REG_TIMING_LO;
      if (port_clock == 1) begin
        loosen(i, value);
      end
      timing_lo[i] = value;
    end else if (address == REG_REF_LIMIT && value > channel.ref_limit) begin
      channel.set_ref_limit(value, 2 * cycle);
    end else if (address == REG_BYPASS_LIMIT) begin
      scoreboard.bypass_write(value);
    end
  endfunction

  function automatic void check_count_read(count_read_t read, logic [15:0] value);
    logic [15:0] expected;
    if (read.at >= 0) begin
      expected = perr_count.value_before(read.at);
      note($sformatf("PERR_COUNT read at edge %0d: %0d, expected %0d", read.at, value, expected));
      if (value != expected) begin
        error($sformatf("PERR_COUNT read at edge %0d returns %0d, expected %0d", read.at, value, expected));
      end
    end else begin
      $display("PERR_COUNT after a clear in traffic: %0d, %0d to %0d parity errors since the clear", value,
               read.low, read.high);
      if (int'(value) < read.low || int'(value) > read.high) begin
        error($sformatf("PERR_COUNT read returns %0d, expected %0d to %0d parity errors since the clear", value,
                        read.low, read.high));
      end
    end
  endfunction

  // credit port
  function automatic void take_credit(crd_word_t word);
    note($sformatf("credit type %0d ID %0h value %04h register %02h", word.ctype, word.id, word.value,
                   word.reg_addr));
    if (word.ctype == CTYPE_RESET) begin
      if (word[45:0] != '0) begin
        error("reset credit with fields set");
      end
      if (!reset_credit_due) begin
        error("reset credit without a clk_sch reset");
      end
      reset_credit_due = fault == "P4";
      reset_credit_time = $realtime;
      reset_credit_wait = 1;
      scoreboard.reset_credits++;
      phy_reset_hold = 0;
      reclaim_ids();
      return;
    end
    if (reset_credit_due && !scoreboard.grace) begin
      error("credit after a clk_sch reset ahead of the reset credit");
    end
    scoreboard.last_readback.reg_addr = 8'hFF;
    if (word.ctype == CTYPE_READBACK || word.ctype == CTYPE_ERROR) begin
      foreach (dispatch_pending[i]) begin
        if ((dispatch_pending[i].kind == KIND_READ_REG || dispatch_pending[i].kind == KIND_ILLEGAL) &&
            !dispatch_pending[i].credited && dispatch_pending[i].id == word.id) begin
          dispatch_pending[i].credited = 1;
          break;
        end
      end
    end
    if (word.ctype == CTYPE_READBACK && word.reg_addr == REG_PERR_COUNT && count_reads.size() > 0 &&
        count_reads[0].id == word.id) begin
      check_count_read(count_reads.pop_front(), word.value);
    end
    scoreboard.credit(word);
    if (word.ctype == CTYPE_READBACK && scoreboard.last_readback.reg_addr == REG_STATUS && !epoch_known) begin
      epoch_known = 1;
      epoch_value = word.value[2];
    end
    if (word.ctype == CTYPE_COMPLETION) begin
      last_completion_cycle = cycle;
      if (id_beats[word.id] > 0) begin
        credit_before_data++;
      end
    end
    release_id(word.id);
  endfunction

  // On a reset credit the front end reclaims every outstanding ID and starts
  // again from the oldest, so that reuse is exercised.
  function automatic void reclaim_ids();
    int first;
    first = -1;
    foreach (scoreboard.requests[s]) begin
      if (first < 0) begin
        first = scoreboard.requests[s].id;
      end
    end
    if (fault != "DR19") begin
      scoreboard.reset_sch();
    end
    foreach (id_holds[i]) begin
      id_holds[i] = 0;
      id_beats[i] = 0;
    end
    foreach (send_queue[i]) begin
      id_holds[send_queue[i].packet.id]++;
    end
    if (first >= 0) begin
      next_id = first;
    end
  endfunction

  // west port, sampled on the accepting edge and driven 200 ps after it
  always @(posedge clk_fab) begin
    bit ready;
    bit valid;
    bit drop;
    ready = fab_req_ready;
    valid = fab_req_valid;
    if (powered && !finished) begin
      if (!rst_fab_n) begin
        fab_reset_edges++;
      end
      if (!rst_sch_n) begin
        sch_reset_edges++;
        if (sch_reset_edges > sch_grace_edges) begin
          scoreboard.grace = 0;
        end
      end
      if (ready && (!rst_fab_n || !rst_sch_n)) begin
        error($sformatf("fab_req_ready high while %s is low", rst_sch_n ? "rst_fab_n" : "rst_sch_n"));
      end

      // the reset credit reaches the front end before fab_req_ready rises
      if (ready && reset_credit_due && !ready_early_seen && (rst_sch_n || sch_reset_edges > SCH_RESET_EDGES)) begin
        error("fab_req_ready high after a clk_sch reset before the reset credit arrived");
        ready_early_seen = 1;
      end
      // The credit and sched_open cross on synchronizers of one length, and
      // both port signals are clk_fab flops sampled here before the edge.
      if (ready && reset_credit_wait) begin
        reset_credit_wait = 0;
        if ($realtime - reset_credit_time < credit_ready_gap) begin
          credit_ready_gap = $realtime - reset_credit_time;
        end
        if ($realtime - reset_credit_time < 5 * port_period() - 0.01) begin
          error($sformatf("fab_req_ready rose %0.3f ns after the reset credit, five clk_sch cycles required",
                          $realtime - reset_credit_time));
        end
      end

      // After a clk_fab reset the link reopens no earlier than DATA_DRAIN + 3
      // cycles after the last old column command. Ready rose at the previous
      // clk_fab edge.
      if (ready && rst_fab_n && rst_sch_n && !ready_since_fab_reset) begin
        ready_since_fab_reset = 1;
        if (last_stale_due > 0 && $realtime - last_stale_due < stale_margin) begin
          stale_margin = $realtime - last_stale_due;
        end
        if (old_column_time > 0 && switch_count == old_column_switches &&
            edge_fab_previous - old_column_time < drain_gap) begin
          drain_gap = edge_fab_previous - old_column_time;
        end
        if (old_column_time > 0 && switch_count == old_column_switches &&
            edge_fab_previous - old_column_time < (shadow[REG_DATA_DRAIN] + 3) * port_period() - 0.01) begin
          error($sformatf("fab_req_ready rose %0.3f ns after the last old-epoch column command, DATA_DRAIN + 3 cycles required",
                          edge_fab_previous - old_column_time));
        end
        old_column_time = 0;
      end
      data_return();
      if ((fab_crd_valid || fab_crd_data != '0) && ((!rst_fab_n && fab_reset_edges > FAB_RESET_EDGES) ||
                                                    (!rst_sch_n && sch_reset_edges > SCH_RESET_EDGES))) begin
        error($sformatf("credit port not cleared while a reset is asserted (valid %0d data %012h)", fab_crd_valid, fab_crd_data));
      end

      // The ingress FIFO write closes one edge after rst_fab_n falls, so a
      // request offered at that first edge may still be queued and issue whole
      // as an old-epoch request. Under rst_sch_n it goes with the FIFO.
      if (valid && !ready && !rst_fab_n && rst_sch_n && fab_reset_edges == 1 && send_queue.size() > 0 &&
          send_queue[0].kind == KIND_REQUEST) begin
        send_item_t late;
        late = send_queue[0];
        note($sformatf("request ID %0h offered at the first edge of the clk_fab reset", late.packet.id));
        scoreboard.accept(late.packet.addr, late.packet.write, late.packet.id, late.packet.qos, late.packet.wbuf, 0,
                          cycle, 0);
        scoreboard.requests[scoreboard.next_order - 1].old_epoch = 1;
      end
      if (valid && ready) begin
        if (send_queue.size() == 0) begin
          error("bench lost its head packet");
        end else begin
          send_item_t item;
          item = send_queue.pop_front();
          if (!rst_fab_n || !rst_sch_n) begin
            error($sformatf("packet ID %0h accepted while %s is low", item.packet.id, rst_sch_n ? "rst_fab_n" :
                            "rst_sch_n"));
          end
          if (reset_credit_due && rst_sch_n) begin
            error("packet accepted after a clk_sch reset before the reset credit");
          end
          if (fab_epoch_old && !port_reopened && rst_fab_n) begin
            port_reopened = 1;
            scoreboard.drop_unissued_old();
          end
          if (probe_bank >= 0 && item.kind == KIND_REQUEST && addr_bank(item.packet.addr) == probe_bank) begin
            probe_active = 1;
            probe_cycle = cycle;
            probe_phase = $realtime - (port_clock == 1 ? edge_b : edge_a);
          end
          accepted(item);
        end
      end
      if (fab_crd_valid && rst_fab_n) begin
        take_credit(fab_crd_data);
      end
      if (cycle % 64 == 0 && scoreboard.oldest_cycle() >= 0 && cycle - scoreboard.oldest_cycle() > AGE_LIMIT) begin
        error($sformatf("a request has waited over %0d cycles", AGE_LIMIT));
      end
      collect();
      while (pattern != PATTERN_NONE && send_queue.size() < 4) begin
        push_traffic();
      end
    end
    #0.2;
    drop = gap_percent > 0 && $urandom_range(99) < gap_percent;
    fab_req_valid = send_queue.size() > 0 && !drop;
    fab_req_data = send_queue.size() > 0 ? send_queue[0].packet : '0;
  end

  // credit port up to the release of each pin
  always @(posedge rst_fab_n) begin
    if (powered && !finished && fab_reset_edges >= FAB_RESET_EDGES && (fab_crd_valid || fab_crd_data != '0)) begin
      error($sformatf("credit port not cleared when rst_fab_n rises (valid %0d data %012h)", fab_crd_valid,
                      fab_crd_data));
    end
  end

  always @(posedge rst_sch_n) begin
    if (powered && !finished && sch_reset_edges >= SCH_RESET_EDGES && (fab_crd_valid || fab_crd_data != '0)) begin
      error($sformatf("credit port not cleared when rst_sch_n rises (valid %0d data %012h)", fab_crd_valid,
                      fab_crd_data));
    end
  end

  // wait tasks
  task automatic give_up(longint deadline, string what);
    if (cycle > deadline) begin
      error({"timed out waiting for ", what});
      finish_run();
    end
  endtask

  task automatic wait_cycles(int count);
    longint deadline;
    deadline = cycle + count;
    while (cycle < deadline) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic wait_open(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!(fab_req_ready && rst_fab_n && rst_sch_n)) begin
      @(posedge clk_fab);
      if (cycle > deadline) begin
        error("port did not open after reset");
        finish_run();
      end
    end
  endtask

  task automatic drain(int limit);
    longint deadline;
    deadline = cycle + limit;
    pattern = PATTERN_NONE;
    while (send_queue.size() > 0 || scoreboard.outstanding() > 0) begin
      @(posedge clk_fab);
      if (cycle > deadline) begin
        error($sformatf("%0d packets still outstanding after %0d cycles", scoreboard.outstanding() +
                        send_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic config_write(logic [7:0] address, logic [15:0] value);
    push_write_reg(address, value);
    push_read_reg(address);
    drain(4000);
    wait_cycles(4);
    load_timing();
  endtask

  // resets
  function automatic void reset_fab_asserted();
    note("rst_fab_n falls");
    fab_reset_edges = 0;

    // An illegal packet may have been dropped in the FIFO, so the count is
    // known again only after a clear.
    foreach (scoreboard.configs[i]) begin
      if (scoreboard.configs[i].is_error) begin
        shadow_known[REG_ILLEGAL_COUNT] = 0;
      end
    end
    count_reads.delete();

    // The epoch changes only when no old-epoch entry is left, which the bench
    // knows once the link has reopened since the previous clk_fab reset.
    if (!rst_sch_n) begin
      epoch_known = 0;
    end else if (!fab_epoch_old || port_reopened || ready_since_fab_reset) begin
      epoch_value = !epoch_value;
    end else begin
      epoch_known = 0;
    end
    scoreboard.forget_old();
    scoreboard.reset_fab();
    if (rst_sch_n) begin
      fab_epoch_old = 1;
    end
    port_reopened = 0;
    inject_next = 0;
    send_queue.delete();
    fab_req_valid = 0;
    foreach (id_holds[i]) begin
      id_holds[i] = 0;
      id_beats[i] = 0;
    end
    fab_epoch_count++;
    ready_since_fab_reset = 0;
    probe_active = 0;
  endfunction

  function automatic void reset_sch_asserted();
    note("rst_sch_n falls");
    sch_reset_edges = 0;
    epoch_known = 0;
    rate_planned = strap_rate_lo;
    data_queue.delete();
    sch_fall_time = $realtime;
    phy_reset_hold = 1;
    scoreboard.forget_old();
    if (fault != "DR19") begin
      scoreboard.reset_sch();
    end
    scoreboard.grace = 1;
    fab_epoch_old = 0;
    reset_credit_due = 1;
    ready_early_seen = 0;
    switching = 0;
    frequency_pending = 0;
    ack_fall_deadline = 0;
    shadow_reset();
    perr_count.reset();
    count_reads.delete();
    perr_seen_at_clear = perr_seen;
    injected_at_clear = 0;
    // The PHY re-initializes the stack, so the model forgets it when the rate
    // or self-refresh left it in a state that the reset cannot account for.
    if (port_clock != strap_rate_lo || channel.self_refresh[0] || channel.self_refresh[1]) begin
      channel.stack_reset();
    end else begin
      channel.refresh_restart();
    end
    port_clock = strap_rate_lo;
    load_timing();
    probe_active = 0;
  endfunction

  task automatic reset_pulse(bit fab, bit sch, realtime fab_length, realtime sch_length);
    // keep the pin's edge off the clk_fab edge, where its order is undefined
    if ($realtime - edge_fab < 0.01) begin
      #(0.3);
    end
    note($sformatf("reset fab %0d (%0.3f ns) sch %0d (%0.3f ns)", fab, fab_length, sch, sch_length));
    if (sch) begin
      sch_live_at_fall = command_present(dfi_row_p0, dfi_row_p1, dfi_col_p0, dfi_col_p1, dp_tag_p0, dp_tag_p1);
      rst_sch_n = 0;
      reset_sch_asserted();
    end
    if (fab) begin
      rst_fab_n = 0;
      reset_fab_asserted();
    end
    // a request waits at the port through the release
    if (send_queue.size() == 0) begin
      push_request(make_addr($urandom_range(31), $urandom_range(7), $urandom_range(15)), $urandom_range(1), 4'h2);
    end
    fork
      if (fab) begin
        #(fab_length);
        rst_fab_n = 1;
        note("rst_fab_n rises");
      end
      if (sch) begin
        #(sch_length);
        rst_sch_n = 1;
        sch_release_time = $realtime;
        note("rst_sch_n rises");
      end
    join
  endtask

  // Both pins start high and fall after 1 ns, so that the asynchronous
  // reset acts on a random start state as well.
  task automatic power_up();
    #(1.0);
    rst_fab_n = 0;
    rst_sch_n = 0;
    rate_planned = strap_rate_lo;
    shadow_reset();
    port_clock = strap_rate_lo;
    load_timing();
    reset_credit_due = 1;
    #(99.0);
    powered = 1;
    sch_release_time = $realtime;
    phy_reset_hold = 1;
    rst_fab_n = 1;
    rst_sch_n = 1;
    wait_open(20000);
    if (reset_credit_due) begin
      error("port opened without a reset credit");
    end
  endtask

  // PHY update handshake
  task automatic phy_update_begin();
    longint deadline;
    dfi_phyupd_req = 1;
    foreach (scoreboard.configs[i]) begin
      if (scoreboard.configs[i].reg_addr == REG_STATUS && scoreboard.configs[i].state_allowed != 0) begin
        scoreboard.configs[i].state_allowed |= states(STATE_RUN, STATE_LAST);
      end
    end
    phy_updates++;
    deadline = cycle + 4000;
    while (!dfi_phyupd_ack) begin
      @(posedge clk_fab);
      if (cycle > deadline) begin
        error("dfi_phyupd_ack never rose");
        finish_run();
      end
    end
  endtask

  task automatic phy_update_end();
    dfi_phyupd_req = 0;
    wait_cycles(8);
  endtask

  task automatic phy_update(realtime hold);
    phy_update_begin();
    #(hold);
    phy_update_end();
  endtask

  // rate switches seen at the port
  task automatic wait_switches(int count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (switch_count < count || switching || !dfi_init_complete) begin
      @(posedge clk_fab);
      if (cycle > deadline) begin
        error($sformatf("rate switch %0d did not finish", count));
        finish_run();
      end
    end
  endtask

  // throughput over a steady-state window, refresh included
  // The window's own counts show where a shortfall comes from: requests
  // taken, the queued backlog at both ends, refreshes and empty column slots.
  task automatic measure_throughput(string figure, int warmup, int length);
    realtime elapsed;
    real gbytes;
    longint accepted_start;
    int backlog_start;
    int refresh_start [NUM_PC];
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", length));
    wait_cycles(warmup);
    window_columns = 0;
    window_empty[0] = 0;
    window_empty[1] = 0;
    accepted_start = accepted_total;
    backlog_start = scoreboard.outstanding();
    refresh_start[0] = channel.refresh_count[0];
    refresh_start[1] = channel.refresh_count[1];
    // the window opens and closes on edges of the running clock, so that it
    // holds exactly length samples of the port
    wait_sch_phase(0, 1);
    window_start = $realtime - 0.005;
    window_open = 1;
    repeat (length) begin
      wait_sch_phase(0, 1);
    end
    window_open = 0;
    elapsed = $realtime - 0.005 - window_start;
    gbytes = 32.0 * window_columns / elapsed;
    $display("FIGURE %s %0.2f", figure, gbytes);
    $display("window cycles %0d to %0d, %0.1f ns, %0d column commands, %0.4f per cycle", cycle - length + 1, cycle,
             elapsed, window_columns, window_columns * 1.0 / length);
    $display("window %0d requests taken, backlog %0d at the start and %0d at the end, REFpb %0d and %0d, empty column slots %0d and %0d",
             accepted_total - accepted_start, backlog_start, scoreboard.outstanding(),
             channel.refresh_count[0] - refresh_start[0], channel.refresh_count[1] - refresh_start[1],
             window_empty[0], window_empty[1]);
  endtask

  // tests
  task automatic test_workload();
    pattern = PATTERN_STREAM;
    write_percent = 0;
    stream_row = 19'h00123;
    measure_throughput(strap_rate_lo ? "throughput_lo_gbytes_per_s" : "throughput_hi_gbytes_per_s", 2000, 16000);
    drain(4000);
  endtask

  task automatic test_latency();
    int worst;
    int samples;
    bit phase_seen [25];
    int phases;
    config_write(REG_TIMING_HI + T_REFIPB, 16'd8000);
    wait_cycles(400);
    worst = 0;
    samples = 0;
    // Each probe stretches one clk_fab low phase so that the accepting edge
    // falls at its own offset after a clk_sch edge, in steps of 1/32 period.
    for (int i = 0; i < NUM_BANKS; i++) begin
      realtime next_phase;
      realtime target;
      wait_cycles(4);
      @(posedge clk_fab);
      next_phase = $realtime + period_fab - edge_a;
      while (next_phase >= period_a) begin
        next_phase -= period_a;
      end
      target = i * period_a / NUM_BANKS;
      fab_stretch = target - next_phase;
      if (fab_stretch < 0) begin
        fab_stretch += period_a;
      end
      probe_bank = i;
      probe_latency = -1;
      probe_contended = 0;
      push_request(make_addr(i, 19'h00777 + i, i % 16), i % 3 == 0, 4'h3);
      drain(2000);
      if (probe_latency < 0) begin
        error($sformatf("no ACT for the probe to bank %0d", i));
      end else if (!probe_contended && refresh_seen_cycle[i / 16] + 20 < probe_cycle) begin
        note($sformatf("latency probe bank %0d: %0d cycles, accepted %0.3f ns after a clk_sch edge", i,
                       probe_latency, probe_phase));
        samples++;
        phase_seen[int'(probe_phase / 0.05) % 25] = 1;
        if (probe_latency > worst) begin
          worst = probe_latency;
        end
      end
      probe_bank = -1;
    end
    phases = 0;
    foreach (phase_seen[k]) begin
      phases += phase_seen[k];
    end
    $display("latency probes %0d of %0d without refresh nearby, %0d of 25 clk_fab phase steps of 50 ps", samples,
             NUM_BANKS, phases);
    $display("FIGURE latency_cycles %0d", worst);
    // The specification's bound is 7 cycles, 8 when the pointer misses S1,
    // which a clk_fab edge on a clk_sch edge shows here. The limit is 10.
    if (worst > 8) begin
      error($sformatf("latency %0d cycles, bound 8, limit 10", worst));
    end
    if (samples < NUM_BANKS / 2) begin
      error("too few latency probes");
    end
  endtask

  // Twice the traffic that banks 0 and 4 can serve keeps both queues full,
  // so the refresh pointer waits at each of them until the limit.
  task automatic saturate_pc0(int limit, int length);
    config_write(REG_REF_LIMIT, limit[15:0]);
    channel.refresh_owed_max[0] = 0;
    pattern = PATTERN_TWO_BANKS;
    write_percent = 20;
    stream_row = 19'h00042 + limit;
    wait_cycles(length);
    // The model starts its interval count at the last REFpb of the post-reset
    // flush, which may be up to one interval after the block's own count, so
    // the debt it sees can be one short of the block's.
    $display("REF_LIMIT %0d: largest debt of PC0 %0d", limit, channel.refresh_owed_max[0]);
    if (channel.refresh_owed_max[0] < limit - 1) begin
      error($sformatf("PC0 refreshes were not postponed to the limit of %0d under traffic", limit));
    end
  endtask

  task automatic test_refresh_limit();
    saturate_pc0(8, 2200);
    phy_update(40.0);
    saturate_pc0(2, 1000);
    phy_update(60.0);
    saturate_pc0(1, 800);
    drain(4000);
    pattern = PATTERN_RANDOM;
    write_percent = 40;
    wait_cycles(600);
    drain(4000);

    // An idle bank with an open row closes at once for an owed refresh, so
    // with every row open the debt never builds up.
    config_write(REG_REF_LIMIT, 16'd8);
    for (int b = 0; b < NUM_BANKS; b++) begin
      push_request(make_addr(b, 19'h00E40 + b, 4'h0), b % 2, 4'h1);
    end
    drain(4000);
    channel.refresh_owed_max[0] = 0;
    channel.refresh_owed_max[1] = 0;
    wait_cycles(18 * (timing_hi[T_REFIPB] / 2));
    $display("idle with every row open: largest debt %0d and %0d over 18 intervals", channel.refresh_owed_max[0],
             channel.refresh_owed_max[1]);
    if (channel.refresh_owed_max[0] > 2 || channel.refresh_owed_max[1] > 2) begin
      error("refresh postponed in an idle pseudo-channel with every row open");
    end

    // every bank as the refresh target with row hits queued
    for (int pc = 0; pc < NUM_PC; pc++) begin
      bit covered [BANKS_PER_PC];
      int count;
      count = 0;
      for (int tries = 0; tries < 3 * BANKS_PER_PC && count < BANKS_PER_PC; tries++) begin
        int target;
        longint start;

        // each case leaves a debt, which an idle pseudo-channel pays first
        start = cycle;
        while (channel.refresh_owed[pc] > 0) begin
          @(posedge clk_fab);
          give_up(start + 4000, "the refresh debt to be paid");
        end
        wait_cycles(40);
        target = (channel.refresh_pointer[pc] + 2) % BANKS_PER_PC;
        if (covered[target]) begin
          // one idle interval moves the pointer by one bank
          wait_cycles(timing_hi[T_REFIPB] / 2 + 40);
          continue;
        end
        case_refresh_target_hits(pc);
        covered[target] = 1;
        count++;
      end
      $display("refresh target with row hits, PC%0d: %0d of %0d banks", pc, count, BANKS_PER_PC);
      if (count < BANKS_PER_PC) begin
        error($sformatf("refresh target with row hits: only %0d banks of PC%0d tried", count, pc));
      end
    end
  endtask

  task automatic wait_switching(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!switching) begin
      @(posedge clk_fab);
      if (cycle > deadline) begin
        error("no rate switch after writing the rate select");
        finish_run();
      end
    end
  endtask

  // STATUS read with a sequencer state and open source fixed by the case
  function automatic void push_status_read(logic [31:0] allowed, int open_expected);
    push_read_reg(REG_STATUS);
    send_queue[send_queue.size() - 1].status_override = 1;
    send_queue[send_queue.size() - 1].state_allowed = allowed;
    send_queue[send_queue.size() - 1].open_expected = open_expected;
  endfunction

  task automatic test_rate_switch();
    longint start;
    pattern = PATTERN_RANDOM;
    write_percent = 30;
    stream_row = 19'h01000;
    wait_cycles(300);

    // rewriting the running rate starts nothing
    push_write_reg(REG_RATE_SEL, 16'd0);
    push_read_reg(REG_STATUS);
    wait_cycles(600);
    if (frequency_changes != 0) begin
      error("writing the running rate started a rate switch");
    end

    // 800 to 600 MHz with requests queued, a write back to 800 MHz while
    // that sequence runs, and a PHY update request during it
    // DR-21: packets behind the first write are dispatched while the
    // sequence runs, and a read right behind the held write sees the new
    // source and no state of the first sequence
    push_write_reg(REG_RATE_SEL, 16'd1);
    push_read_reg(REG_QOS_URGENT);
    push_read_reg(REG_ID);
    push_status_read(states(7, 15), -1);
    wait_switching(20000);
    push_write_reg(REG_RATE_SEL, 16'd0);
    if (fault == "DR21") begin
      push_status_read(states(11, 15), 0);
    end else begin
      push_status_read(states(STATE_RUN, 10) | states(16, 17), 1);
    end
    fork
      phy_update(30.0);
    join_none
    wait_switches(1, 20000);
    if (port_clock != 1) begin
      error("first rate switch did not reach 600 MHz");
    end
    wait_switches(2, 20000);
    if (port_clock != 0) begin
      error("rate select written during the sequence did not take effect");
    end
    wait_cycles(300);

    // a rate switch waits for a PHY update
    phy_update_begin();
    push_write_reg(REG_RATE_SEL, 16'd1);
    wait_cycles(100);
    if (switch_count != 2 || switching) begin
      error("rate switch started during a PHY update");
    end
    phy_update_end();
    wait_switches(3, 20000);
    wait_cycles(400);

    // a clk_fab reset while clk_sch is stopped for the switch back
    push_read_reg(REG_RATE_SEL);
    push_read_reg(REG_STATUS);
    push_write_reg(REG_RATE_SEL, 16'd0);
    wait_switching(20000);
    start = cycle;
    while (dfi_init_complete) begin
      @(posedge clk_fab);
      give_up(start + 2000, "the PHY to lower dfi_init_complete");
    end
    reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
    pattern = PATTERN_RANDOM;
    wait_switches(4, 20000);
    wait_open(20000);
    wait_cycles(300);
    drain(8000);
    if (port_clock != 0) begin
      error("scheduler did not return to 800 MHz");
    end
    case_prea_after_activate();
    case_fab_reset_clock_held();
    case_switch_holds_new_work(0, 24);
    case_switch_holds_new_work(1, 0);
    case_switch_holds_new_work(0, 9);
    case_switch_holds_new_work(1, 17);
  endtask

  // A rate switch one to three packets behind a request to a closed bank, so
  // that its activate is granted just before new work stops. PREA must then
  // wait for that bank's tRAS, which the command checker holds. Every switch
  // closes all banks, so each case after the first finds its bank closed.
  // PREA also waits for every tRFCpb, so refresh is spread out meanwhile.
  task automatic case_prea_after_activate();
    int banks [8] = '{0, 7, 23, 12, 28, 3, 19, 31};
    int activated;
    activated = 0;
    config_write(REG_TIMING_HI + T_REFIPB, 16'd8000);
    config_write(REG_TIMING_LO + T_REFIPB, 16'd6000);
    foreach (banks[i]) begin
      int switches;
      longint act_before;
      pattern = PATTERN_NONE;
      drain(4000);
      wait_cycles(300);
      switches = switch_count + 1;
      act_before = channel.act_at[banks[i]];
      push_request(make_addr(banks[i], 19'h00C00 + i, 4'(i)), i % 2, 4'h1);
      for (int k = 0; k <= i % 3; k++) begin
        push_read_reg(REG_ID);
      end
      push_write_reg(REG_RATE_SEL, 16'(1 - port_clock));
      wait_switching(20000);
      activated += channel.act_at[banks[i]] > act_before;
      wait_switches(switches, 20000);
    end
    drain(4000);
    config_write(REG_TIMING_HI + T_REFIPB, timing_reset_value(1'b0, T_REFIPB));
    config_write(REG_TIMING_LO + T_REFIPB, timing_reset_value(1'b1, T_REFIPB));
    $display("PREA behind an activate: %0d of 8 banks activated just before the rate switch", activated);
    if (activated < 6) begin
      error("too few activates just before a rate switch");
    end
  endtask

  // From the rate select write at D the sequencer holds new work until the
  // switch has ended, while later packets are still dispatched. A request
  // whose first half has just issued keeps a second half pending for a long
  // tCCD_L, so DRAIN lasts. Behind the write come row hits to the banks of
  // one parity, opened before, and misses to the others, in both
  // pseudo-channels. None of them may issue an activate or a first half
  // before the switch. The pending bank's group is left out of the hits,
  // because its tCCD_L holds them anyway, so four cases cover every bank.
  task automatic case_switch_holds_new_work(int parity, int pending_bank);
    logic [7:0] address;
    logic [15:0] saved;
    logic [ID_W-1:0] pending_id;
    longint start;
    int switches;
    int hits;
    int misses;
    pattern = PATTERN_NONE;
    drain(4000);
    address = 8'((port_clock == 1 ? REG_TIMING_LO : REG_TIMING_HI) + T_CCD_L);
    saved = shadow[address];
    config_write(address, 16'd200);
    wait_cycles(120);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b % 2 == parity && b / NUM_BA != pending_bank / NUM_BA) begin
        push_request(make_addr(b, 19'h02000 + b, 4'h0), 0, 4'h1);
      end
    end
    drain(6000);
    wait_cycles(120);

    push_request(make_addr(pending_bank, 19'h02040, 4'h0), 1, 4'h1);
    pending_id = send_queue[send_queue.size() - 1].packet.id;
    half0_cycle[pending_id] = -1;
    start = cycle;
    while (half0_cycle[pending_id] < 0) begin
      @(posedge clk_fab);
      give_up(start + 2000, "the first half ahead of the rate select write");
    end
    switches = switch_count + 1;
    push_write_reg(REG_RATE_SEL, 16'(1 - port_clock));
    foreach (held_id[i]) begin
      held_id[i] = 0;
    end
    hits = 0;
    misses = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b % 2 == parity && b / NUM_BA != pending_bank / NUM_BA) begin
        push_request(make_addr(b, 19'h02000 + b, 4'h1), b % 3 == 0, 4'(b % 4 == 0 ? 4'hF : 4'h1));
        hits++;
      end else if (b % 2 != parity && b != pending_bank) begin
        push_request(make_addr(b, 19'h02080 + b, 4'h1), b % 3 == 0, 4'h1);
        misses++;
      end else begin
        continue;
      end
      held_id[send_queue[send_queue.size() - 1].packet.id] = 1;
    end
    held_row_first = 19'h02080;
    held_row_last = 19'h0209F;
    held_watch = 1;
    wait_switches(switches, 20000);
    held_watch = 0;
    drain(6000);
    config_write(address, saved);
    $display("rate switch with %0d row hits and %0d misses behind the write, none issued before the switch", hits,
             misses);
  endtask

  // A rate switch to clk_hbm_b while that PLL is held, so that clk_sch stays
  // stopped in the switch, with a clk_fab reset in traffic meanwhile. The
  // clk_fab side must stay in reset until clk_sch has answered, so
  // fab_req_ready stays low while the clock is held.
  task automatic case_fab_reset_clock_held();
    realtime held_from;
    int switches;
    longint start;
    pattern = PATTERN_RANDOM;
    write_percent = 30;
    stream_row = 19'h01300;
    wait_cycles(300);
    switches = switch_count + 1;
    clock_b_held = 1;
    push_write_reg(REG_RATE_SEL, 16'd1);
    wait_switching(20000);
    start = cycle;
    while (dfi_init_complete) begin
      @(posedge clk_fab);
      give_up(start + 2000, "the PHY to lower dfi_init_complete");
    end
    #(20.3);
    reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
    held_from = $realtime;
    while ($realtime - held_from < 300.0) begin
      @(posedge clk_fab);
      if (fab_req_ready) begin
        error("fab_req_ready high after rst_fab_n while clk_sch is stopped in a rate switch");
        break;
      end
    end
    clock_b_held = 0;
    wait_switches(switches, 20000);
    wait_open(20000);
    wait_cycles(300);
    drain(8000);
    if (port_clock != 1) begin
      error("rate switch with the PLL held did not reach 600 MHz");
    end
  endtask

  function automatic realtime random_length(realtime minimum);
    return $urandom_range(3) == 0 ? minimum + $urandom_range(20) : minimum;
  endfunction

  // one reset at a random time in random traffic, which the front end
  // sometimes offers and withdraws
  task automatic reset_in_traffic(bit fab, bit sch, int order);
    realtime fab_length;
    realtime sch_length;
    gap_percent = order == 1 ? 30 : 0;
    pattern = PATTERN_RANDOM;
    write_percent = 40;
    stream_row = $urandom_range(1000);
    wait_cycles(100 + $urandom_range(400));
    #($urandom_range(999) * 0.001);
    fab_length = RESET_FAB_MIN_NS;
    sch_length = RESET_SCH_MIN_NS;
    if (fab && sch) begin
      // release order: clk_sch first, together, clk_fab first
      sch_length = order == 0 ? RESET_SCH_MIN_NS : order == 1 ? RESET_FAB_MIN_NS : RESET_FAB_MIN_NS + 7.3;
    end
    reset_pulse(fab, sch, fab_length, sch_length);
    wait_open(20000);
    wait_cycles(100 + $urandom_range(200));
    gap_percent = 0;
  endtask

  // One request alone and a reset a given number of clk_fab cycles after
  // the port takes it, or after its last column command, so that the reset
  // meets each step of the transfer through the ingress or the credit FIFO.
  task automatic reset_in_transfer(bit fab, bit sch, int offset, bit after_command);
    longint start;
    longint start_cycle;
    pattern = PATTERN_NONE;
    drain(4000);
    start_cycle = cycle;
    start = columns_total;
    push_request(make_addr($urandom_range(31), $urandom_range(7), $urandom_range(15)), $urandom_range(1), 4'h1);
    while (send_queue.size() > 0) begin
      @(posedge clk_fab);
      give_up(start_cycle + 4000, "the port to take a request");
    end
    if (after_command) begin
      while (columns_total < start + 2) begin
        @(posedge clk_fab);
        give_up(start_cycle + 4000, "the column commands of a request");
      end
    end
    repeat (offset) begin
      @(posedge clk_fab);
    end
    #(0.05 + $urandom_range(800) * 0.001);
    reset_pulse(fab, sch, RESET_FAB_MIN_NS, RESET_SCH_MIN_NS);
    wait_open(20000);
    drain(8000);
  endtask

  // a point in the running scheduler clock's cycle, in steps of 1/steps
  task automatic wait_sch_phase(int step, int steps);
    if (port_clock == 1) begin
      @(posedge clk_hbm_b);
    end else begin
      @(posedge clk_hbm_a);
    end
    #(port_period() * step / steps + 0.005);
  endtask

  // the same point, in a cycle with a command on the port and a credit
  // delivered within the last two cycles
  task automatic wait_traffic_phase(int step, int steps);
    for (int tries = 0; tries < 200; tries++) begin
      wait_sch_phase(step, steps);
      if (cycle - last_completion_cycle <= 2 &&
          command_present(dfi_row_p0, dfi_row_p1, dfi_col_p0, dfi_col_p1, dp_tag_p0, dp_tag_p1)) begin
        return;
      end
    end
  endtask

  task automatic wait_sent(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (send_queue.size() > 0) begin
      @(posedge clk_fab);
      give_up(deadline, "the port to take the queued packets");
    end
  endtask

  // P1: a PHY update holds every command, so a burst to one bank fills its
  // queue and then the ingress FIFO. rst_fab_n falls on each clk_fab edge of
  // the burst. Only the first QUEUE_DEPTH requests can have been allocated,
  // and none of the words left in the FIFO may issue.
  task automatic case_p1();
    int dropped;
    dropped = 0;
    for (int i = 0; i < 8; i++) begin
      logic [ID_W-1:0] ids [$];
      longint first;
      longint deadline;
      int bank;
      pattern = PATTERN_NONE;
      drain(4000);
      bank = 8 + i;
      phy_update_begin();
      for (int k = 0; k < 14; k++) begin
        push_request(make_addr(bank, 19'h00123 + i, k), k % 2, 4'h1);
        ids.push_back(send_queue[send_queue.size() - 1].packet.id);
      end
      first = accepted_total;
      deadline = cycle + 2000;
      while (accepted_total == first) begin
        @(posedge clk_fab);
        give_up(deadline, "the first packet of the burst");
      end
      repeat (2 * i) begin
        @(posedge clk_fab);
      end
      #(0.1 + 0.1 * i);
      foreach (scoreboard.requests[s]) begin
        for (int k = fault == "P1" ? QUEUE_DEPTH - 2 : QUEUE_DEPTH; k < ids.size(); k++) begin
          if (scoreboard.requests[s].id == ids[k] && !scoreboard.requests[s].old_epoch) begin
            scoreboard.requests[s].must_drop = 1;
            dropped++;
          end
        end
      end
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      phy_update_end();
      wait_open(20000);
      push_read_reg(REG_STATUS);
      drain(4000);
    end
    $display("case P1: 8 clk_fab resets in a burst behind a full bank, %0d words in the FIFO that must not issue",
             dropped);
    if (dropped == 0) begin
      error("case P1: no word was left in the ingress FIFO at a reset");
    end
  endtask

  // P1 with clk_sch stopped: a rate switch holds every command, so the burst
  // fills one bank and the FIFO, and rst_fab_n falls at steps of 1.25 ns from
  // the fall of dfi_init_complete, across the clock change.
  task automatic case_p1_switch();
    int dropped;
    dropped = 0;
    for (int i = 0; i < 12; i++) begin
      logic [ID_W-1:0] ids [$];
      longint start;
      int switches;
      pattern = PATTERN_NONE;
      drain(4000);
      switches = switch_count + 1;
      push_write_reg(REG_RATE_SEL, 16'(1 - port_clock));
      for (int k = 0; k < 14; k++) begin
        push_request(make_addr(16 + i % 8, 19'h00234 + i, k), 0, 4'h1);
        ids.push_back(send_queue[send_queue.size() - 1].packet.id);
      end
      wait_switching(20000);
      start = cycle;
      while (dfi_init_complete) begin
        @(posedge clk_fab);
        give_up(start + 2000, "the PHY to lower dfi_init_complete");
      end
      #(1.3 + 1.25 * i);
      foreach (scoreboard.requests[s]) begin
        for (int k = QUEUE_DEPTH; k < ids.size(); k++) begin
          if (scoreboard.requests[s].id == ids[k] && !scoreboard.requests[s].old_epoch) begin
            scoreboard.requests[s].must_drop = 1;
            dropped++;
          end
        end
      end
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      wait_switches(switches, 20000);
      wait_open(20000);
      push_read_reg(REG_STATUS);
      drain(4000);
    end
    $display("case P1: 12 clk_fab resets around the clock change of a rate switch, %0d words in the FIFO that must not issue",
             dropped);
    if (dropped == 0) begin
      error("case P1: no word was left in the ingress FIFO at a reset during a rate switch");
    end
  endtask

  // P3 and DR-17: rst_fab_n in a stream of one completion a cycle, at eight
  // points of the clk_sch cycle. Completions held in pcs_credit are dropped,
  // and old reads move data only before fab_req_ready rises.
  task automatic case_p3_dr17();
    int old_before;
    old_before = old_columns;
    stale_margin = 1.0e9;
    pattern = PATTERN_STREAM;
    write_percent = 30;
    stream_row = 19'h00456;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(150);
      wait_traffic_phase(i, 8);
      if (cycle - last_completion_cycle > 4) begin
        error("case P3: no completion in flight at the clk_fab reset");
      end
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      if (fault == "P3") begin
        foreach (scoreboard.requests[s]) begin
          if (scoreboard.requests[s].halves == 2 && !scoreboard.requests[s].voided) begin
            scoreboard.requests[s].old_epoch = 0;
          end
        end
      end
      wait_open(20000);
    end
    pattern = PATTERN_NONE;
    drain(4000);
    $display("case P3: 8 clk_fab resets with completions in flight");
    $display("case DR-17: %0d old-epoch column commands, last old data beat %0.1f ns before fab_req_ready rose",
             old_columns - old_before, stale_margin);
    if (old_columns == old_before) begin
      error("case DR-17: no old-epoch command issued after the resets");
    end
  endtask

  // P5: two minimum-length clk_fab resets with queued entries that a PHY
  // update keeps from issuing. The epoch changes once, so the entries stay
  // old and return no credit.
  task automatic case_p5();
    realtime gaps [3] = '{2.0, 7.0, 15.0};
    foreach (gaps[g]) begin
      bit known;
      bit value;
      int old_before;
      pattern = PATTERN_NONE;
      push_read_reg(REG_STATUS);
      drain(4000);
      phy_update_begin();
      for (int k = 0; k < 4; k++) begin
        push_request(make_addr(20 + k, 19'h00321 + g, k), k % 2, 4'h1);
      end
      wait_sent(2000);
      wait_cycles(16);
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      known = epoch_known;
      value = epoch_value;
      #(gaps[g]);
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      epoch_known = known;
      epoch_value = fault == "P5" ? !value : value;
      old_before = old_columns;
      phy_update_end();
      wait_open(20000);
      if (old_columns - old_before < 8) begin
        error($sformatf("case P5: %0d old column commands after the second reset, 8 expected",
                        old_columns - old_before));
      end
      push_read_reg(REG_STATUS);
      for (int k = 0; k < 4; k++) begin
        push_request(make_addr(20 + k, 19'h00321 + g, k + 4), 0, 4'h1);
      end
      drain(4000);
    end
    $display("case P5: back-to-back clk_fab resets %0s with old entries held", epoch_known ? "and epoch checked" : "");
  endtask

  // P5 in the pipeline: one old request, released by the end of a PHY
  // update, and the second clk_fab reset at steps of 4 ns from that end, so
  // that it meets the last old command in the queue, in P, R or O or in the
  // drain. The epoch must stay, because the second reset comes within
  // DATA_DRAIN of the last old column command.
  task automatic case_p5_pipeline();
    realtime old_release_gap;
    for (int i = 0; i < 15; i++) begin
      bit known;
      bit value;
      realtime released;
      pattern = PATTERN_NONE;
      push_read_reg(REG_STATUS);
      drain(4000);
      phy_update_begin();
      push_request(make_addr(24 + i % 8, 19'h00345 + i, i), 0, 4'h1);
      wait_sent(2000);
      wait_cycles(16);
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      known = epoch_known;
      value = epoch_value;
      dfi_phyupd_req = 0;
      released = $realtime;
      #(0.3 + 4.0 * i);
      if (old_column_time > 0 && $realtime - old_column_time > (shadow[REG_DATA_DRAIN] - 4) * port_period()) begin
        error("case P5: the second reset comes after the drain of the old command");
      end
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      epoch_known = known;
      epoch_value = value;
      wait_cycles(8);
      wait_open(20000);
      old_release_gap = old_column_last - released;
      push_read_reg(REG_STATUS);
      drain(4000);
    end
    $display("case P5: 15 second clk_fab resets 0.3 to 56.3 ns after the old request was released, last old column %0.1f ns after",
             old_release_gap);
  endtask

  // P2, P4, DR-16, DR-19 and DR-20: rst_sch_n in a stream of one completion a
  // cycle, at eight points of the clk_sch cycle, with requests queued and a
  // command on the port
  task automatic case_sch_stream(bit fab);
    pattern = PATTERN_STREAM;
    write_percent = 30;
    stream_row = 19'h00654;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(200);
      wait_traffic_phase(i, 8);
      if (cycle - last_completion_cycle > 4) begin
        error("case P2: no credit traffic at the clk_sch reset");
      end
      if (scoreboard.outstanding() == 0) begin
        error("case DR-19: no accepted request outstanding at the clk_sch reset");
      end
      reset_pulse(fab, 1, RESET_FAB_MIN_NS, RESET_SCH_MIN_NS);
      if (!sch_live_at_fall) begin
        error("case DR-20: no live command on the east port when rst_sch_n fell");
      end
      wait_open(20000);
    end
    pattern = PATTERN_NONE;
    drain(4000);
    $display("case P2 P4 DR-16 DR-19 DR-20: 8 clk_sch resets%0s in a stream with credits and commands live",
             fab ? " together with clk_fab" : "");
  endtask

  // rst_sch_n while dfi_phyupd_ack is high, at the rate that the strap does
  // not select. The PHY is reset with the block and drops its request. The
  // acknowledge must fall and dfi_frequency return to the strap at once when
  // the pin falls, and both must hold through the reset.
  task automatic case_reset_in_update();
    pattern = PATTERN_NONE;
    drain(4000);
    push_write_reg(REG_RATE_SEL, 16'(!strap_rate_lo));
    wait_switches(switch_count + 1, 20000);
    wait_cycles(100);
    phy_update_begin();
    wait_cycles(3);
    dfi_phyupd_req = 0;
    reset_pulse(0, 1, 0, RESET_SCH_MIN_NS);
    wait_open(20000);
    pattern = PATTERN_RANDOM;
    wait_cycles(100);
    drain(4000);
  endtask

  // Capture in test mode. With test_mode high every flop runs on clk_scan, so
  // with the PLL clocks and clk_fab still running, both sides must leave
  // reset on clk_scan alone and every output must change on a clk_scan edge.
  // The port checks stand aside meanwhile, and a normal reset follows.
  task automatic case_scan_capture();
    bit credit_seen;
    realtime deadline;
    pattern = PATTERN_NONE;
    drain(8000);
    wait_cycles(20);
    powered = 0;
    channel.stack_reset();
    test_mode = 1;
    #(0.3);
    rst_fab_n = 0;
    rst_sch_n = 0;
    #(4 * period_scan);
    rst_fab_n = 1;
    rst_sch_n = 1;
    scan_check = 1;
    credit_seen = 0;
    deadline = $realtime + 4000 * period_scan;
    while (!fab_req_ready) begin
      @(posedge clk_scan);
      #0.001;
      if (fab_crd_valid) begin
        crd_word_t word;
        word = fab_crd_data;
        if (word.ctype != CTYPE_RESET || credit_seen) begin
          error($sformatf("test mode: credit type %0d after the resets, one reset credit expected", word.ctype));
        end
        credit_seen = 1;
      end
      if ($realtime > deadline) begin
        error("test mode: fab_req_ready did not rise on clk_scan after the resets");
        break;
      end
    end
    scan_check = 0;
    if (!credit_seen) begin
      error("test mode: no reset credit before fab_req_ready");
    end
    if (dfi_frequency != strap_rate_lo || dfi_init_start || dfi_phyupd_ack) begin
      error("test mode: dfi_frequency, dfi_init_start or dfi_phyupd_ack not at its reset value");
    end
    $display("test mode: reset credit and fab_req_ready on clk_scan %0.1f ns after the resets",
             $realtime - (deadline - 4000 * period_scan));
    test_mode = 0;
    wait_cycles(4);
    powered = 1;
    reset_pulse(1, 1, RESET_FAB_MIN_NS, RESET_SCH_MIN_NS);
    wait_open(20000);
  endtask

  always @(posedge clk_scan) begin
    scan_edge = $realtime;
  end

  always @(fab_req_ready or fab_crd_valid or fab_crd_data or dfi_row_p0 or dfi_row_p1 or dfi_col_p0 or dfi_col_p1 or
           dp_tag_p0 or dp_tag_p1 or dfi_init_start or dfi_phyupd_ack or dfi_frequency) begin
    realtime now;
    now = $realtime;
    #0.001;
    if (scan_check && now - scan_edge > 0.0005) begin
      error($sformatf("test mode: an output changes %0.3f ns after the last clk_scan edge", now - scan_edge));
    end
  end

  task automatic test_reset(bit fab, bit sch);
    // a clk_sch reset at 600 MHz restarts at the strap rate
    if (sch) begin
      pattern = PATTERN_RANDOM;
      push_write_reg(REG_RATE_SEL, 16'd1);
      wait_switches(1, 20000);
      wait_cycles(200);
    end
    for (int i = 0; i < 6; i++) begin
      reset_in_traffic(fab, sch, i % 3);
    end
    drain(8000);
    for (int offset = 0; offset < 8; offset++) begin
      reset_in_transfer(fab, sch, offset, 0);
    end
    for (int offset = 0; offset < 8; offset++) begin
      reset_in_transfer(fab, sch, offset, 1);
    end

    // a second clk_fab reset while the old epoch drains
    if (fab && !sch) begin
      pattern = PATTERN_RANDOM;
      wait_cycles(300);
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      #(7.0);
      reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
      wait_open(20000);
      case_p1();
      case_p1_switch();
      case_p3_dr17();
      case_p5();
      case_p5_pipeline();
    end
    if (sch) begin
      case_sch_stream(fab);
    end
    if (sch && !fab) begin
      case_reset_in_update();
    end

    // clk_fab held in reset until long after the post-reset sequence, so
    // that the reset credit waits for the credit FIFO
    if (fab && sch) begin
      pattern = PATTERN_RANDOM;
      wait_cycles(200);
      reset_pulse(1, 1, 2000.0, RESET_SCH_MIN_NS);
      wait_open(20000);
    end
    pattern = PATTERN_STREAM;
    stream_row = 19'h00777;
    wait_cycles(300);
    drain(4000);
    if (fab && sch) begin
      case_scan_capture();
      pattern = PATTERN_RANDOM;
      wait_cycles(200);
      drain(4000);
    end
  endtask

  task automatic test_config();
    logic [15:0] saved_wtp;
    // reset values, then every register with all data bits set
    for (int a = 0; a < 256; a++) begin
      if (register_exists(a[7:0])) begin
        push_read_reg(a[7:0]);
      end
    end
    drain(4000);
    push_write_reg(REG_QOS_URGENT, 16'hFFF9);
    push_write_reg(REG_WAIT_LIMIT, 16'hFD2C);
    push_write_reg(REG_BYPASS_LIMIT, 16'hFFF5);
    push_write_reg(REG_REF_LIMIT, 16'd0);
    push_read_reg(REG_REF_LIMIT);
    push_write_reg(REG_REF_LIMIT, 16'd9);
    push_read_reg(REG_REF_LIMIT);
    push_write_reg(REG_REF_LIMIT, 16'd6);
    push_write_reg(REG_DATA_DRAIN, 16'd40);
    push_write_reg(REG_ERR_INJECT, 16'hFFFF);
    push_read_reg(REG_ERR_INJECT);
    push_write_reg(REG_ERR_INJECT, 16'hFFFE);
    push_write_reg(REG_RATE_SEL, 16'hFFFE);
    for (int i = 0; i < NUM_TIMING; i++) begin
      push_write_reg(REG_TIMING_HI + i, timing_reset_value(1'b0, i) + 16'(3 + i));
      push_write_reg(REG_TIMING_LO + i, timing_reset_value(1'b1, i) + 16'(2 + i));
    end
    for (int a = 0; a < 256; a++) begin
      if (register_exists(a[7:0])) begin
        push_read_reg(a[7:0]);
      end
    end
    drain(6000);
    wait_cycles(4);
    load_timing();

    // illegal addresses, read-only writes, reserved bits and packet type 3
    push_read_reg(8'h0B);
    push_write_reg(8'h0F, 16'h1234);
    push_read_reg(8'h30);
    push_read_reg(8'h40);
    push_write_reg(8'hFF, 16'h0001);
    push_write_reg(REG_ID, 16'h0000);
    push_write_reg(REG_STATUS, 16'h0001);
    push_config(KIND_ILLEGAL, PTYPE_CFG_READ, {4'h1, REG_ID, 16'h0});
    push_config(KIND_ILLEGAL, PTYPE_CFG_WRITE, {4'h8, REG_QOS_URGENT, 16'h3});
    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0000000);
    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, {4'h0, REG_ID, 16'h0});
    push_read_reg(REG_ILLEGAL_COUNT);
    push_read_reg(REG_QOS_URGENT);
    drain(4000);

    // a write to an event count clears it, whatever the data
    push_write_reg(REG_ILLEGAL_COUNT, 16'h1234);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_write_reg(REG_PERR_COUNT, 16'hFFFF);
    push_read_reg(REG_PERR_COUNT);
    drain(4000);

    // traffic on the changed 800 MHz set, then on the changed 600 MHz set
    pattern = PATTERN_RANDOM;
    write_percent = 50;
    stream_row = 19'h00300;
    wait_cycles(1200);
    push_write_reg(REG_RATE_SEL, 16'd1);
    wait_switches(1, 20000);
    wait_cycles(1200);
    drain(6000);
    push_read_reg(REG_RATE_SEL);
    push_read_reg(REG_STATUS);
    drain(4000);

    // a timing write with requests queued
    pattern = PATTERN_RANDOM;
    wait_cycles(200);
    push_write_reg(REG_TIMING_LO + T_RCD, 16'd30);
    push_write_reg(REG_TIMING_LO + T_FAW, 16'd40);
    push_write_reg(REG_TIMING_LO + T_WTR, 16'd12);
    wait_cycles(400);
    drain(6000);
    load_timing();
    pattern = PATTERN_RANDOM;
    wait_cycles(400);
    drain(6000);

    case_precharge_after_write();
    case_group_every_cycle();

    // tRFCpb below tRAS, and tWTP above both, which sets the post-reset wait
    saved_wtp = timing_lo[T_WTP];
    push_write_reg(REG_TIMING_LO + T_RFCPB, 16'd30);
    push_write_reg(REG_TIMING_LO + T_WTP, 16'd60);
    pattern = PATTERN_RANDOM;
    wait_cycles(300);
    drain(6000);
    config_write(REG_TIMING_LO + T_RFCPB, timing_reset_value(1'b1, T_RFCPB));
    config_write(REG_TIMING_LO + T_WTP, saved_wtp);

    // Values past the converted fields saturate. tXS and tREFIpb are written
    // above their legal range and read back, and a clk_sch reset then brings
    // every register back before either is used.
    push_write_reg(REG_TIMING_LO + T_XS, 16'hFFFF);
    push_write_reg(REG_TIMING_LO + T_REFIPB, 16'hFFFF);
    push_read_reg(REG_TIMING_LO + T_XS);
    push_read_reg(REG_TIMING_LO + T_REFIPB);
    drain(4000);
    reset_pulse(0, 1, 0, RESET_SCH_MIN_NS);
    wait_open(20000);
    for (int a = REG_TIMING_LO; a < REG_TIMING_LO + NUM_TIMING; a++) begin
      push_read_reg(a[7:0]);
    end
    pattern = PATTERN_RANDOM;
    wait_cycles(300);
    drain(6000);

    // at each rate, its timing set from the reset values and BYPASS_LIMIT
    // writes around hits to an open row
    for (int k = 0; k < 2; k++) begin
      case_timing_values(k == 0);
      case_activate_after_trc();
      case_bypass_lowered();
      case_bypass_zero();
      push_write_reg(REG_RATE_SEL, 16'(1 - port_clock));
      wait_switches(switch_count + 1, 20000);
    end
  endtask

  // Timing values above 255 nCK, and the refresh interval, in the active set.
  // A miss behind a hit must wait tRAS for its precharge, and with a short
  // tREFIpb the refreshes must not run ahead of the debt. The model applies
  // a new value at once, so no interval may span a change.
  task automatic case_timing_values(bit channel_timers);
    logic [7:0] base;
    int channel_index [6] = '{T_FAW, T_RRD_S, T_RRD_L, T_CCD_L, T_WTR, T_RTW};
    base = port_clock == 1 ? REG_TIMING_LO : REG_TIMING_HI;
    pattern = PATTERN_NONE;
    drain(4000);
    wait_cycles(200);

    // Pseudo-channel spacings of 400 nCK (200 cycles). Five activates in
    // each pseudo-channel, two of them in one bank group, with reads and
    // writes alternating, meet tFAW, tRRD, tCCD_L, tWTR and tRTW.
    if (channel_timers) begin
      foreach (channel_index[i]) begin
        config_write(base + channel_index[i], 16'd400);
      end
      for (int k = 0; k < 5; k++) begin
        for (int pc = 0; pc < NUM_PC; pc++) begin
          push_request(make_addr(BANKS_PER_PC * pc + (k % 4) * NUM_BA + k / 4, 19'h01140 + k, 4'h0), k % 2, 4'h1);
        end
      end
      drain(8000);
      wait_cycles(220);
      foreach (channel_index[i]) begin
        config_write(base + channel_index[i], timing_reset_value(port_clock == 1, channel_index[i]));
      end
      wait_cycles(220);
    end
    config_write(base + T_RAS, 16'd300);
    for (int b = 2; b < NUM_BANKS; b += 9) begin
      push_request(make_addr(b, 19'h01100 + b, 4'h0), 0, 4'h1);
      push_request(make_addr(b, 19'h01180 + b, 4'h1), 1, 4'h1);
    end
    drain(6000);
    wait_cycles(200);
    config_write(base + T_RAS, timing_reset_value(port_clock == 1, T_RAS));

    // The model starts its interval count again once every bank has had a
    // refresh at the new interval.
    config_write(base + T_REFIPB, 16'd72);
    channel.refresh_restart();
    wait_cycles(2000);
    config_write(base + T_REFIPB, timing_reset_value(port_clock == 1, T_REFIPB));
    channel.refresh_restart();
    wait_cycles(200);
  endtask

  // In an idle pseudo-channel a row miss must activate as soon as tRC, tRP
  // and tRFCpb allow. tRC is set above tRAS plus tRP so that it binds.
  // Samples with a refresh nearby are left out.
  task automatic case_activate_after_trc();
    logic [7:0] base;
    int worst;
    int samples;
    base = port_clock == 1 ? REG_TIMING_LO : REG_TIMING_HI;
    pattern = PATTERN_NONE;
    drain(4000);
    wait_cycles(100);
    config_write(base + T_REFIPB, 16'd8000);
    config_write(base + T_RC, 16'd100);
    worst = 0;
    samples = 0;
    for (int b = 1; b < NUM_BANKS; b += 2) begin
      longint start;
      activate_first[b] = -1;
      push_request(make_addr(b, 19'h01200 + b, 4'h0), b % 3 == 0, 4'h1);
      push_request(make_addr(b, 19'h01280 + b, 4'h1), 0, 4'h1);
      start = cycle;
      while (activate_first[b] < 0) begin
        @(posedge clk_fab);
        give_up(start + 2000, "the first activate of the tRC case");
      end
      activate_bank = b;
      activate_late = -1;
      drain(4000);
      if (activate_late < 0) begin
        error($sformatf("no second activate of %s in the tRC case", bank_name(b)));
      end else if (refresh_seen_cycle[b / BANKS_PER_PC] < activate_first[b] - 10) begin
        samples++;
        if (activate_late > worst) begin
          worst = activate_late;
        end
        if (activate_late > 3) begin
          error($sformatf("%s activated %0d cycles after tRC, tRP and tRFCpb allowed it, in an idle pseudo-channel",
                          bank_name(b), activate_late));
        end
      end
    end
    activate_bank = -1;
    config_write(base + T_RC, timing_reset_value(port_clock == 1, T_RC));
    config_write(base + T_REFIPB, timing_reset_value(port_clock == 1, T_REFIPB));
    $display("activate after tRC: at most %0d cycles after it was allowed, %0d of 16 banks", worst, samples);
    if (samples < 8) begin
      error("too few tRC samples without a refresh nearby");
    end
  endtask

  // Bank 21's row is open and a PHY update holds a hit, a miss and eight
  // more hits to it, then a write of BYPASS_LIMIT 1 and its read-back. Hits
  // pass the miss under the old limit of 8 until the write executes, and the
  // scoreboard holds every grant from the write's latest dispatch edge on to
  // the new limit, although the row opened before the write.
  task automatic case_bypass_lowered();
    int bank;
    longint start;
    logic [ID_W-1:0] miss;
    logic [ID_W-1:0] hits [$];
    int passed;
    int passed_after;
    bank = 21;
    pattern = PATTERN_NONE;
    drain(4000);
    push_request(make_addr(bank, 19'h03000, 4'h0), 0, 4'h1);
    drain(4000);
    phy_update_begin();
    start = cycle;
    while (!dispatch_known) begin
      @(posedge clk_fab);
      give_up(start + 2000, "the dispatch bound to be known");
    end
    bypass_write_bound = -1;
    push_request(make_addr(bank, 19'h03000, 4'h1), 0, 4'h1);
    push_request(make_addr(bank, 19'h03001, 4'h0), 0, 4'h1);
    miss = send_queue[send_queue.size() - 1].packet.id;
    half0_cycle[miss] = -1;
    for (int k = 0; k < 8; k++) begin
      push_request(make_addr(bank, 19'h03000, 4'(k + 2)), 0, 4'h1);
      hits.push_back(send_queue[send_queue.size() - 1].packet.id);
      half0_cycle[hits[k]] = -1;
    end
    push_write_reg(REG_BYPASS_LIMIT, 16'd1);
    push_read_reg(REG_BYPASS_LIMIT);
    wait_cycles(40);
    phy_update_end();
    drain(4000);
    if (bypass_write_bound < 0) begin
      error("case BYPASS_LIMIT lowered: no dispatch bound for the write, so the new limit went unchecked");
    end
    passed = hits_past(miss, hits);
    passed_after = 0;
    foreach (hits[k]) begin
      if (half0_cycle[hits[k]] >= bypass_write_bound + 4 && half0_cycle[hits[k]] < half0_cycle[miss]) begin
        passed_after++;
      end
    end
    $display("BYPASS_LIMIT 8 to 1 behind queued hits to %s: %0d hits passed the miss, %0d of them from cycle %0d, four after the write's latest dispatch edge",
             bank_name(bank), passed, passed_after, bypass_write_bound + 4);
  endtask

  // BYPASS_LIMIT 0, bank 24's row open, and a PHY update holding a hit to it,
  // a miss and twelve more hits. The hit is the oldest entry, so it must issue
  // before the row closes, and then every request must follow with no hit
  // ahead of an older miss. The queue holds six of them and the ingress FIFO
  // the rest.
  task automatic case_bypass_zero();
    int bank;
    logic [ROW_W-1:0] row;
    logic [ID_W-1:0] ids [$];
    longint start;
    int done;
    bank = 24;
    row = 19'h02340;
    pattern = PATTERN_NONE;
    config_write(REG_BYPASS_LIMIT, 16'd0);
    push_request(make_addr(bank, row, 4'h0), 0, 4'h1);
    drain(4000);
    phy_update_begin();
    for (int k = 0; k < 14; k++) begin
      push_request(make_addr(bank, k == 1 ? row + 1 : row, 4'(k + 1)), 0, 4'h1);
      ids.push_back(send_queue[send_queue.size() - 1].packet.id);
      half0_cycle[ids[k]] = -1;
      half1_cycle[ids[k]] = -1;
    end
    wait_cycles(40);
    if (!channel.bank_open[bank] || channel.bank_row[bank] != row) begin
      error($sformatf("case BYPASS_LIMIT 0: %s is not open at row %0h when the PHY update ends", bank_name(bank), row));
    end
    activate_first[bank] = -1;
    start = cycle;
    phy_update_end();
    done = 0;
    while (done < 14) begin
      @(posedge clk_fab);
      done = 0;
      foreach (ids[k]) begin
        done += half1_cycle[ids[k]] >= 0;
      end
      if (cycle > start + 1000) begin
        error($sformatf("BYPASS_LIMIT 0: %0d of 14 requests to %s issued in the 1000 cycles after the PHY update's end",
                        done, bank_name(bank)));
        finish_run();
      end
    end
    if (activate_first[bank] >= 0 && activate_first[bank] < half1_cycle[ids[0]]) begin
      error($sformatf("BYPASS_LIMIT 0: ACT of %s before the oldest request, a hit to the open row, issued", bank_name(bank)));
    end
    $display("BYPASS_LIMIT 0, %s: 14 requests issued within %0d cycles of the PHY update's end, the oldest hit's last half after %0d",
             bank_name(bank), cycle - start, half1_cycle[ids[0]] - start);
    drain(4000);
    config_write(REG_BYPASS_LIMIT, BYPASS_LIMIT_RESET);
  endtask

  // A precharge waits for tRAS, tWTP and tRTP, each from its own command.
  // With tRTP far above tWTP, a row that closes after a write in an idle
  // pseudo-channel must close once tWTP and tRAS have passed, in every bank.
  task automatic case_precharge_after_write();
    logic [7:0] address;
    logic [15:0] saved;
    logic [ID_W-1:0] write_id;
    longint start;
    int worst;
    address = 8'((port_clock == 1 ? REG_TIMING_LO : REG_TIMING_HI) + T_RTP);
    saved = shadow[address];
    pattern = PATTERN_NONE;
    config_write(address, 16'd100);
    worst = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      push_request(make_addr(b, 19'h00D00 + b, 4'h0), 1, 4'h1);
      drain(4000);
      wait_cycles(60);
      push_request(make_addr(b, 19'h00D00 + b, 4'h1), 1, 4'h1);
      write_id = send_queue[send_queue.size() - 1].packet.id;
      half0_cycle[write_id] = -1;
      push_request(make_addr(b, 19'h00E00 + b, 4'h2), 0, 4'h1);
      // An empty bank may close for an owed refresh before the write
      // arrives, so the watch starts at the write's first half.
      start = cycle;
      while (half0_cycle[write_id] < 0) begin
        @(posedge clk_fab);
        give_up(start + 2000, "the write ahead of the row miss");
      end
      precharge_bank = b;
      precharge_late = -1;
      drain(4000);
      if (precharge_late < 0) begin
        error($sformatf("no precharge of %s for the row miss behind a write", bank_name(b)));
      end
      if (precharge_late > 3) begin
        error($sformatf("%s precharged %0d cycles after tRAS, tWTP and tRTP allowed it, in an idle pseudo-channel",
                        bank_name(b), precharge_late));
      end
      if (precharge_late > worst) begin
        worst = precharge_late;
      end
    end
    config_write(address, saved);
    $display("precharge after a write with tRTP above tWTP: at most %0d cycles after it was allowed, 32 banks", worst);
  endtask

  // With tCCD_L at 2 nCK one bank group can take a column command in every
  // cycle, so its descriptor store is read on consecutive edges. Row hits
  // spread over the four banks of each bank group in turn, reads and writes
  // in alternate groups, and every tag must still carry its own request.
  task automatic case_group_every_cycle();
    logic [7:0] address;
    logic [15:0] saved;
    int fewest;
    address = 8'((port_clock == 1 ? REG_TIMING_LO : REG_TIMING_HI) + T_CCD_L);
    saved = shadow[address];
    pattern = PATTERN_NONE;
    config_write(address, 16'd2);
    fewest = 1000;
    for (int g = 0; g < NUM_PC * NUM_BG; g++) begin
      int start_count;
      start_count = group_back_to_back[g];
      for (int k = 0; k < 16; k++) begin
        push_request(make_addr(NUM_BA * g + k % NUM_BA, 19'h00F00 + g, 4'(k / NUM_BA)), g % 2, 4'h1);
      end
      drain(4000);
      if (group_back_to_back[g] - start_count < fewest) begin
        fewest = group_back_to_back[g] - start_count;
      end
    end
    config_write(address, saved);
    $display("tCCD_L of 2 nCK: at least %0d column commands to one bank group right after another, in each of 8",
             fewest);
    if (fewest < 8) begin
      error("too few column commands to one bank group in consecutive cycles");
    end
  endtask

  // P6: with two IDs in the pool, each is taken again as soon as both its
  // credit and its last data beat are back, and the credit comes first
  task automatic case_p6();
    int credits_before;
    longint deadline;
    pattern = PATTERN_NONE;
    drain(4000);
    wait_cycles(data_cycles + 4);
    credits_before = credit_before_data;
    id_pool = 2;
    next_id = 0;
    deadline = cycle + 8000;
    for (int i = 0; i < 16; i++) begin
      while (!pool_has_free()) begin
        @(posedge clk_fab);
        give_up(deadline, "a free ID in the pool");
      end
      push_request(make_addr((5 * i) % 32, 19'h00099, i % 16), i % 4 == 3, 4'h4);
    end
    drain(4000);
    wait_cycles(data_cycles + 4);
    id_pool = 0;
    $display("case P6: %0d of 16 credits arrived before the last data beat of their request",
             credit_before_data - credits_before);
    if (credit_before_data == credits_before) begin
      error("case P6: no credit arrived before its data");
    end
  endtask

  task automatic test_order_illegal_parity();
    // same-address ordering with illegal packets in between
    for (int i = 0; i < 4; i++) begin
      same_addresses[i] = make_addr(i == 3 ? 0 : i * 9, 19'h00055, i % 2);
    end
    pattern = PATTERN_SAME;
    for (int k = 0; k < 10; k++) begin
      wait_cycles(60);
      push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
      push_write_reg(8'h0C, 16'h0);
    end
    drain(6000);

    // parity error through the injection register, counted once a request
    for (int k = 0; k < 3; k++) begin
      push_write_reg(REG_ERR_INJECT, 16'd1);
      push_request(make_addr(5 + k, 19'h00066, k), k == 1, 4'h2);
      push_request(make_addr(5 + k, 19'h00066, k + 1), 0, 4'h2);
      drain(4000);
    end
    shadow[REG_PERR_COUNT] = fault == "PERR" ? 16'(2 * injected) : 16'(injected);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_read_reg(REG_ERR_INJECT);
    drain(4000);

    // two outstanding requests on one ID, to one bank and to two banks
    for (int k = 0; k < 4; k++) begin
      logic [ID_W-1:0] shared;
      push_request(make_addr(20 + k, 19'h00090, k), k % 2, 4'h5);
      shared = send_queue[send_queue.size() - 1].packet.id;
      push_request(make_addr(k == 0 ? 20 : 3 + k, 19'h00091, k + 1), 0, 4'h6);
      share_last_id(shared);
    end
    drain(4000);

    case_p6();

    // hits behind an older miss, with a small bypass limit
    config_write(REG_BYPASS_LIMIT, 16'd2);
    for (int k = 0; k < 6; k++) begin
      push_request(make_addr(12, 19'h00070, k), 0, 4'h1);
    end
    for (int k = 0; k < 3; k++) begin
      push_request(make_addr(12, 19'h00071 + k, k), k % 2, 4'h1);
      for (int j = 0; j < 4; j++) begin
        push_request(make_addr(12, 19'h00070, 8 + j), j % 2, 4'h1);
      end
    end
    drain(6000);
    $display("most hits past one miss: %0d", scoreboard.bypass_max);

    // With a closed or other row, four hits, a miss and four more hits fill
    // the queue, so the first hit to pass the miss sits in the last entry.
    // BYPASS_LIMIT 1 lets it pass and closes the row behind it.
    config_write(REG_BYPASS_LIMIT, 16'd1);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < 4; k++) begin
        push_request(make_addr(b, 19'h00A00 + b, 4'(k)), k % 2, 4'h1);
      end
      push_request(make_addr(b, 19'h00B00 + b, 4'h0), 0, 4'h1);
      for (int k = 4; k < 8; k++) begin
        push_request(make_addr(b, 19'h00A00 + b, 4'(k)), k % 2, 4'h1);
      end
      drain(6000);
    end
    $display("hits in the last queue entry past a miss, 32 banks, most hits past one miss: %0d", scoreboard.bypass_max);
    case_bypass_count();
    case_wait_closes_row(1, 2);

    // mixed traffic with row misses behind hits
    config_write(REG_BYPASS_LIMIT, 16'd1);
    pattern = PATTERN_RANDOM;
    write_percent = 50;
    stream_row = 19'h00200;
    wait_cycles(1500);
    drain(6000);
  endtask

  // Hits that pass an older miss, counted per bank. Each case opens a row,
  // then one to four hits, the miss and a stream of hits follow, so that the
  // miss sits in entries 1 to 4 and hits never run out.
  function automatic int hits_past(logic [ID_W-1:0] miss, logic [ID_W-1:0] hits [$]);
    int count;
    count = 0;
    foreach (hits[k]) begin
      if (half0_cycle[hits[k]] >= 0 && half0_cycle[hits[k]] < half0_cycle[miss]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic bypass_case(int bank, int early, int stream, output int passed);
    logic [ID_W-1:0] miss;
    logic [ID_W-1:0] hits [$];
    pattern = PATTERN_NONE;
    push_request(make_addr(bank, 19'h00C40 + bank, 4'h0), 0, 4'h1);
    for (int k = 0; k < early; k++) begin
      push_request(make_addr(bank, 19'h00C40 + bank, 4'(k + 1)), k % 2, 4'h1);
    end
    push_request(make_addr(bank, 19'h00C80 + bank, 4'h0), 1, 4'h1);
    miss = send_queue[send_queue.size() - 1].packet.id;
    half0_cycle[miss] = -1;
    for (int k = 0; k < stream; k++) begin
      push_request(make_addr(bank, 19'h00C40 + bank, 4'(k % 10 + 6)), k % 2, 4'h1);
      hits.push_back(send_queue[send_queue.size() - 1].packet.id);
      half0_cycle[hits[k]] = -1;
    end
    drain(6000);
    passed = hits_past(miss, hits);
  endtask

  // The row must stay open for exactly BYPASS_LIMIT hits past the miss.
  task automatic case_bypass_count();
    int fewest;
    fewest = 100;
    for (int b = 0; b < NUM_BANKS; b++) begin
      int limit;
      int early;
      int passed;
      limit = 1 + b % 8;
      early = 1 + b % 4;
      config_write(REG_BYPASS_LIMIT, 16'(limit));
      bypass_case(b, early, limit + 3, passed);
      if (passed < fewest) begin
        fewest = passed;
      end
      if (passed != limit) begin
        error($sformatf("%s: %0d hits passed the miss in entry %0d, BYPASS_LIMIT %0d", bank_name(b), passed, early,
                        limit));
      end
    end
    $display("hits past a miss, 32 banks, BYPASS_LIMIT 1 to 8: fewest %0d", fewest);
  endtask

  // With a short WAIT_LIMIT and a large BYPASS_LIMIT the wait counter must
  // close the row once the miss is the oldest entry, well before the bypass
  // limit, with the miss in each of the given entries of every bank.
  task automatic case_wait_closes_row(int first_entry, int last_entry);
    logic [15:0] saved_wait;
    logic [15:0] saved_bypass;
    int most;
    saved_wait = shadow[REG_WAIT_LIMIT];
    saved_bypass = shadow[REG_BYPASS_LIMIT];
    config_write(REG_BYPASS_LIMIT, 16'd10);
    config_write(REG_WAIT_LIMIT, 16'd16);
    most = 0;
    for (int early = first_entry; early <= last_entry; early++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        int passed;
        bypass_case(b, early, 11, passed);
        if (passed > most) begin
          most = passed;
        end
        if (passed >= 10) begin
          error($sformatf("%s: %0d hits passed the miss in entry %0d, so the WAIT_LIMIT of 16 did not close the row",
                          bank_name(b), passed, early));
        end
      end
    end
    config_write(REG_WAIT_LIMIT, saved_wait);
    config_write(REG_BYPASS_LIMIT, saved_bypass);
    $display("WAIT_LIMIT 16 with a miss in entries %0d to %0d of 32 banks: at most %0d hits passed it", first_entry,
             last_entry, most);
  endtask

  // Upper bound of the wait of a bank's oldest entry, counted from when it
  // became the oldest. Dispatch is at least three cycles after acceptance, and
  // the entry cannot become the oldest before the last half of the one ahead.
  function automatic longint oldest_wait_bound(int bank);
    foreach (scoreboard.requests[s]) begin
      longint since;
      if (addr_bank(scoreboard.requests[s].addr) != bank || scoreboard.requests[s].halves == 2 ||
          scoreboard.requests[s].voided || scoreboard.requests[s].old_epoch) begin
        continue;
      end
      since = scoreboard.requests[s].accept_cycle + 3;
      if (bank_last_done[bank] - 2 > since) begin
        since = bank_last_done[bank] - 2;
      end
      return cycle - since;
    end
    return -1;
  endfunction

  // DR-18: a write behind a steady read stream to other banks of its
  // pseudo-channel, either urgent reads to all 15 others or reads to two
  // banks whose queues stay full. Once the write's bank is surely the
  // longest waiting and past WAIT_LIMIT, reads granted later must not reach
  // the port, and the write follows the last read after tRTW.
  task automatic direction_hold_pc(int pc, int write_bank, int stream);
    longint start;
    longint dispatch_bound;
    longint turn;
    longint limit;
    int rtw;
    int ccd;
    int late_reads;
    int first;
    first = BANKS_PER_PC * pc + write_bank;
    limit = shadow[REG_WAIT_LIMIT];
    rtw = (timing_hi[T_RTW] + 1) / 2;
    ccd = (timing_hi[T_CCD_L] + 1) / 2;
    pattern_pc = pc;
    two_banks = '{BANKS_PER_PC * pc + 11, BANKS_PER_PC * pc + 6};
    write_percent = 0;
    pattern = stream;
    stream_row = 19'h00400;
    wait_cycles(300);
    if (channel.bank_open[first]) begin
      error($sformatf("case DR-18: bank %0d is open, so the write's dispatch cannot be bounded", first));
    end
    start = cycle;
    push_request(make_addr(first, 19'h00400 + write_bank, 4'h3), 1, 4'h0);
    watch_id = send_queue[send_queue.size() - 1].packet.id;
    watch_valid = 1;
    watch_half0 = -1;
    dispatch_bound = -1;
    turn = -1;
    late_reads = 0;
    while (watch_half0 < 0) begin
      @(posedge clk_fab);
      if (dispatch_bound < 0 && channel.bank_open[first]) begin
        // the activate reaches the port four edges after dispatch
        dispatch_bound = channel.act_at[first] / 2 - 4;
      end
      if (turn < 0 && dispatch_bound >= 0 && cycle - dispatch_bound >= limit) begin
        bit longest;
        longest = 1;
        for (int b = BANKS_PER_PC * pc; b < BANKS_PER_PC * (pc + 1); b++) begin
          if (b != first && oldest_wait_bound(b) >= cycle - dispatch_bound && fault != "DR18") begin
            longest = 0;
          end
        end
        if (longest) begin
          turn = cycle;
        end
      end
      // The count may start one edge after dispatch, C samples it one edge
      // later and P grants on the next, so a read's first half can still
      // reach the port four cycles after the bench's bound. Its second half
      // passes the hold and comes at least tCCD_L later, and the write
      // follows it after tRTW.
      if (turn >= 0 && last_read[pc] > turn + 4 && watch_half0 < 0) begin
        late_reads++;
      end
      if (turn >= 0 && watch_half0 < 0 && cycle > turn + 4 + 2 * ccd + rtw + 2) begin
        error($sformatf("case DR-18: write still waiting %0d cycles after its bank became the longest waiting",
                        cycle - turn));
        break;
      end
      give_up(start + 2000, "the write behind the read stream");
    end
    if (late_reads > 0) begin
      error($sformatf("case DR-18: read first halves granted in PC%0d after the write's bank passed WAIT_LIMIT as the longest waiting (last at cycle %0d)",
                      pc, last_read[pc]));
    end
    if (turn < 0) begin
      error("case DR-18: the write's bank never became the longest waiting");
    end
    $display("case DR-18 %s: write dispatched by cycle %0d, longest waiting past WAIT_LIMIT at %0d, last read %0d, write half 0 at %0d",
             bank_name(first), dispatch_bound, turn, last_read[pc], watch_half0);
    watch_valid = 0;
    wait_cycles(200);
    drain(8000);
  endtask

  // Two banks of one pseudo-channel pass WAIT_LIMIT in a known order while a
  // PHY update holds every command. The second bank already has its row open,
  // so without the hold its command would go first. The first to pass owns
  // the direction, so the second, in the other direction, must wait for it.
  task automatic wait_order_pair(int pc, int first_bank, int second_bank, bit first_write);
    int a;
    int b;
    logic [ID_W-1:0] first_id;
    logic [ID_W-1:0] second_id;
    string first_kind;
    string second_kind;
    first_kind = first_write ? "write" : "read";
    second_kind = first_write ? "read" : "write";
    a = BANKS_PER_PC * pc + first_bank;
    b = BANKS_PER_PC * pc + second_bank;
    pattern = PATTERN_NONE;
    push_request(make_addr(b, 19'h00500 + b, 4'h0), !first_write, 4'h1);
    drain(4000);
    phy_update_begin();
    push_request(make_addr(a, 19'h00600 + a, 4'h1), first_write, 4'h1);
    first_id = send_queue[send_queue.size() - 1].packet.id;
    wait_sent(2000);
    wait_cycles(8);
    push_request(make_addr(b, 19'h00500 + b, 4'h1), !first_write, 4'h1);
    second_id = send_queue[send_queue.size() - 1].packet.id;
    half0_cycle[first_id] = -1;
    half0_cycle[second_id] = -1;
    wait_sent(2000);
    wait_cycles(shadow[REG_WAIT_LIMIT] + 16);
    phy_update_end();
    drain(4000);
    if (half0_cycle[first_id] < 0 || half0_cycle[second_id] <= half0_cycle[first_id]) begin
      error($sformatf("case DR-18: %s to %s passed WAIT_LIMIT first, but the %s to %s issued at cycle %0d and it at %0d",
                      first_kind, bank_name(a), second_kind, bank_name(b), half0_cycle[second_id],
                      half0_cycle[first_id]));
    end
  endtask

  // The bank after the refresh pointer's next bank holds row hits that a
  // write's direction hold keeps back, while a PHY update lets two refreshes
  // fall due. When the update ends, the next bank is refreshed, and the bank
  // after it becomes the target with a debt below REF_LIMIT. Its refresh is
  // not urgent and it is not empty, so it must not close until its hits have
  // issued.
  task automatic case_refresh_target_hits(int pc);
    int pointer;
    int target;
    int writer;
    logic [ID_W-1:0] ids [2];
    logic [ROW_W-1:0] row;
    pattern = PATTERN_NONE;
    drain(4000);
    pointer = channel.refresh_pointer[pc];
    target = BANKS_PER_PC * pc + (pointer + 2) % BANKS_PER_PC;
    writer = BANKS_PER_PC * pc + (pointer + 8) % BANKS_PER_PC;
    row = 19'h00700 + target;
    push_request(make_addr(target, row, 4'h0), 0, 4'h1);
    drain(4000);
    phy_update_begin();
    push_request(make_addr(writer, 19'h00780 + writer, 4'h0), 1, 4'h1);
    wait_sent(2000);
    wait_cycles(8);
    for (int k = 0; k < 2; k++) begin
      push_request(make_addr(target, row, 4'(k + 1)), 0, 4'h1);
      ids[k] = send_queue[send_queue.size() - 1].packet.id;
      half0_cycle[ids[k]] = -1;
    end
    wait_sent(2000);
    wait_cycles(2 * (timing_hi[T_REFIPB] / 2) + 60);
    closing_bank = target;
    closing_cycle = -1;
    phy_update_end();
    drain(4000);
    closing_bank = -1;
    if (channel.refresh_pointer[pc] == pointer) begin
      error($sformatf("case refresh target: no refresh of PC%0d after the PHY update", pc));
    end
    foreach (ids[k]) begin
      if (closing_cycle >= 0 && closing_cycle < half0_cycle[ids[k]]) begin
        error($sformatf("%s closed at cycle %0d with its own row hit ID %0h queued and its refresh not urgent",
                        bank_name(target), closing_cycle, ids[k]));
      end
    end
  endtask

  // A bank whose requests are all below QOS_URGENT must not rank as urgent,
  // even with two entries queued. It sits right above the pseudo-channel's
  // last row grant, so round robin alone would serve it first, and an urgent
  // request to a later bank must still get the first row command. Each
  // round is set up under a PHY update, so both banks are ready together.
  task automatic case_urgent_rank(int pc);
    bit covered [BANKS_PER_PC];
    int count;
    int rounds;
    count = 0;
    rounds = 0;
    for (int round = 0; round < 3 * BANKS_PER_PC && count < BANKS_PER_PC; round++) begin
      int next;
      int last;
      int plain;
      int urgent;
      longint start;
      pattern = PATTERN_NONE;
      drain(4000);

      // steer round robin to the next bank not yet tried
      next = 0;
      while (covered[next]) begin
        next++;
      end
      push_request(make_addr(BANKS_PER_PC * pc + (next + BANKS_PER_PC - 1) % BANKS_PER_PC, 19'h00800 + round, 4'h0),
                   0, 4'h1);
      drain(4000);
      wait_cycles(4);

      phy_update_begin();
      start = cycle;
      last = last_row_bank[pc] % BANKS_PER_PC;
      plain = BANKS_PER_PC * pc + (last + 1) % BANKS_PER_PC;
      urgent = BANKS_PER_PC * pc + (last + 2 + round % (BANKS_PER_PC - 2)) % BANKS_PER_PC;
      push_request(make_addr(plain, 19'h00880 + round, 4'h0), 0, 4'h1);
      push_request(make_addr(plain, 19'h00880 + round, 4'h1), 1, 4'h2);
      push_request(make_addr(urgent, 19'h00880 + round, 4'h2), round % 2, 4'hF);
      wait_sent(2000);
      wait_cycles(8);
      row_first[plain] = -1;
      row_first[urgent] = -1;
      phy_update_end();
      drain(4000);

      // an owed refresh makes its target urgent, so such a round proves nothing
      if (channel.refresh_owed[pc] > 0 || refresh_seen_cycle[pc] >= start) begin
        continue;
      end
      rounds++;
      if (!covered[plain % BANKS_PER_PC]) begin
        covered[plain % BANKS_PER_PC] = 1;
        count++;
      end
      if (row_first[urgent] < 0 || (row_first[plain] >= 0 && row_first[plain] <= row_first[urgent])) begin
        error($sformatf("urgent rank: %s with QoS below QOS_URGENT got its row command at cycle %0d, before urgent %s at %0d",
                        bank_name(plain), row_first[plain], bank_name(urgent), row_first[urgent]));
      end
    end
    $display("urgent rank, PC%0d: %0d rounds, %0d of %0d banks tried next to round robin", pc, rounds, count,
             BANKS_PER_PC);
    if (count < BANKS_PER_PC) begin
      error($sformatf("urgent rank: only %0d banks of PC%0d tried", count, pc));
    end
  endtask

  // Row slot conflicts between the pseudo-channels. Each round opens one
  // bank in each on the same row, then under a PHY update queues a miss to
  // both, so that both precharges and then both activates are ready in the
  // same cycle. Two precharges go out in one cycle. Of two activates the
  // higher class wins, and equal classes alternate, the winner of one
  // conflict losing the next tie.
  task automatic case_row_conflicts();
    int winner;
    int ties;
    int classes;
    winner = -1;
    ties = 0;
    classes = 0;
    for (int round = 0; round < 16; round++) begin
      int banks [2];
      bit urgent [2];
      int first;
      int expected;
      longint start;
      banks[0] = round;
      banks[1] = BANKS_PER_PC + (round + 5) % BANKS_PER_PC;
      urgent[0] = round % 4 == 2;
      urgent[1] = round % 4 == 3;
      pattern = PATTERN_NONE;
      drain(4000);
      push_request(make_addr(banks[0], 19'h00900, 4'h0), 0, 4'h1);
      push_request(make_addr(banks[1], 19'h00900, 4'h0), 0, 4'h1);
      drain(4000);
      wait_cycles(80);

      phy_update_begin();
      start = cycle;
      for (int pc = 0; pc < NUM_PC; pc++) begin
        push_request(make_addr(banks[pc], 19'h00910 + round, 4'h1), round % 2, urgent[pc] ? 4'hF : 4'h1);
        row_first[banks[pc]] = -1;
        activate_first[banks[pc]] = -1;
      end
      wait_sent(2000);
      wait_cycles(8);
      phy_update_end();
      drain(4000);

      // a REFPB in between is a conflict of its own, so the tie order restarts
      if (refresh_seen_cycle[0] >= start || refresh_seen_cycle[1] >= start) begin
        winner = -1;
        continue;
      end
      if (row_first[banks[0]] != row_first[banks[1]] || row_first[banks[0]] < 0) begin
        error($sformatf("precharges of %s and %s not granted together (cycles %0d and %0d)", bank_name(banks[0]),
                        bank_name(banks[1]), row_first[banks[0]], row_first[banks[1]]));
      end
      if (activate_first[banks[0]] < 0 || activate_first[banks[1]] < 0) begin
        error($sformatf("row conflict round %0d: an activate is missing", round));
        continue;
      end
      first = activate_first[banks[0]] < activate_first[banks[1]] ? 0 : 1;
      expected = urgent[0] ? 0 : urgent[1] ? 1 : winner < 0 ? -1 : 1 - winner;
      if (urgent[0] || urgent[1]) begin
        classes++;
      end else if (winner >= 0) begin
        ties++;
      end
      if (expected >= 0 && first != expected) begin
        error($sformatf("row conflict round %0d: PC%0d's activate went first, PC%0d's was due (%s)", round, first,
                        expected, urgent[0] || urgent[1] ? "higher class" : "alternating ties"));
      end
      winner = first;
    end
    $display("row conflicts: %0d ties after a known winner and %0d of unequal class", ties, classes);
    if (ties < 6 || classes < 4) begin
      error("too few row conflicts checked");
    end
  endtask

  // The longest waiter of a chain at a port cycle: the first in passing order
  // whose last half had not reached the port by then
  function automatic int chain_owner(longint at);
    for (int k = 0; k < BANKS_PER_PC; k++) begin
      if (chain_done[k] < 0 || chain_done[k] >= at) begin
        return k;
      end
    end
    return -1;
  endfunction

  // A first half of the chain must go in the direction of the longest
  // waiter's entry. The hold is registered and the wait counter reloads one
  // edge after the last half, so the owner of the four cycles before also
  // counts.
  function automatic void chain_column(dp_tag_t tag, dfi_col_t word);
    int m;
    bit allowed;
    m = -1;
    for (int k = 0; k < BANKS_PER_PC; k++) begin
      if (chain_id[k] == tag.id) begin
        m = k;
      end
    end
    if (m < 0) begin
      return;
    end
    if (tag.half) begin
      chain_done[m] = cycle;
      return;
    end
    allowed = 0;
    for (longint at = cycle - 4; at <= cycle; at++) begin
      int owner;
      owner = chain_owner(at);
      if (owner >= 0 && chain_write[owner] == (word.op == COL_WR)) begin
        allowed = 1;
      end
    end
    chain_checked++;
    if (!allowed) begin
      error($sformatf("direction hold: %s first half to PC%0d bank %0d (passed WAIT_LIMIT %0d of 16) against the longest waiter, bank %0d",
                      word.op == COL_WR ? "write" : "read", chain_pc, int'({word.bg, word.ba}), m + 1,
                      int'(addr_bank(scoreboard_addr(chain_id[chain_owner(cycle)]))) % BANKS_PER_PC));
    end
  endfunction

  function automatic logic [27:0] scoreboard_addr(logic [ID_W-1:0] id);
    foreach (scoreboard.requests[s]) begin
      if (scoreboard.requests[s].id == id) begin
        return scoreboard.requests[s].addr;
      end
    end
    return '0;
  endfunction

  // Sixteen banks of one pseudo-channel pass WAIT_LIMIT one after another,
  // under a PHY update, with a row hit each whose direction alternates in
  // passing order. After the update every first half must follow the
  // direction of the longest waiter still queued. The passing orders are
  // the zigzag paths 0, 1, 15, 2, 14, ... shifted by each of 0 to 7, forward
  // and backward, so that every ordered pair of banks passes the limit one
  // right after the other in one chain.
  task automatic case_wait_chain(int pc, int shift, bit backward);
    int order [BANKS_PER_PC];
    int limit;
    limit = shadow[REG_WAIT_LIMIT];
    for (int k = 0; k < BANKS_PER_PC; k++) begin
      int zigzag;
      zigzag = k == 0 ? 0 : k % 2 == 1 ? (k + 1) / 2 : BANKS_PER_PC - k / 2;
      order[backward ? BANKS_PER_PC - 1 - k : k] = (zigzag + shift) % BANKS_PER_PC;
    end
    pattern = PATTERN_NONE;
    drain(4000);
    for (int k = 0; k < BANKS_PER_PC; k++) begin
      push_request(make_addr(BANKS_PER_PC * pc + k, 19'h00A40 + k, 4'h0), 0, 4'h1);
    end
    drain(4000);

    phy_update_begin();
    for (int k = 0; k < BANKS_PER_PC; k++) begin
      push_request(make_addr(BANKS_PER_PC * pc + order[k], 19'h00A40 + order[k], 4'(k + 1)), k % 2, 4'h1);
      chain_id[k] = send_queue[send_queue.size() - 1].packet.id;
      chain_write[k] = k % 2;
      chain_done[k] = -1;
      wait_sent(200);
      wait_cycles(3);
    end
    wait_cycles(limit + 16);
    chain_pc = pc;
    chain_active = 1;
    phy_update_end();
    drain(4000);
    chain_active = 0;
  endtask

  // Every row bit in both states. All 32 banks first open a row of ones, then
  // each in turn takes a row of zeros while the others still hold ones, and
  // the same again in the other bank order. The tags and the command checker
  // hold every activate to its request's row.
  task automatic case_row_bits();
    for (int pass = 0; pass < 2; pass++) begin
      pattern = PATTERN_NONE;
      drain(4000);
      for (int b = 0; b < NUM_BANKS; b++) begin
        push_request(make_addr(b, 19'h7FFFF, 4'h0), b % 2, 4'h1);
      end
      drain(4000);
      for (int k = 0; k < NUM_BANKS; k++) begin
        push_request(make_addr(pass == 0 ? k : NUM_BANKS - 1 - k, 19'h00000, 4'h1), k % 2, 4'h1);
        drain(4000);
      end
    end
  endtask

  task automatic test_direction_hold();
    config_write(REG_WAIT_LIMIT, 16'd64);
    // Two read banks whose queues never empty: each read is served at once,
    // so neither bank's oldest entry waits long, and the write must win.
    direction_hold_pc(0, 3, PATTERN_TWO_BANKS);
    direction_hold_pc(1, 3, PATTERN_TWO_BANKS);
    direction_hold_pc(0, 0, PATTERN_READ15);
    direction_hold_pc(1, 0, PATTERN_READ15);
    config_write(REG_WAIT_LIMIT, 16'd40);
    wait_order_pair(1, 9, 2, 1);
    wait_order_pair(0, 1, 15, 1);
    wait_order_pair(0, 6, 11, 0);
    wait_order_pair(1, 14, 3, 0);
    wait_order_pair(0, 12, 4, 1);
    wait_order_pair(1, 0, 13, 1);
    $display("case DR-18: six pairs of banks past WAIT_LIMIT served in the order they passed it");
    case_refresh_target_hits(0);
    case_refresh_target_hits(1);

    // picks and bus grant, with refresh far apart and no wait expiring
    config_write(REG_WAIT_LIMIT, 16'd256);
    config_write(REG_TIMING_HI + T_REFIPB, 16'd8000);
    drain(4000);
    wait_cycles(400);
    case_urgent_rank(0);
    case_urgent_rank(1);
    case_row_conflicts();
    case_row_bits();

    case_wait_closes_row(3, 4);

    // the order matrix of each pseudo-channel, every ordered pair of banks
    config_write(REG_WAIT_LIMIT, 16'd40);
    for (int pc = 0; pc < NUM_PC; pc++) begin
      for (int shift = 0; shift < BANKS_PER_PC / 2; shift++) begin
        case_wait_chain(pc, shift, 0);
        case_wait_chain(pc, shift, 1);
      end
    end
    $display("direction hold: %0d first halves of 32 wait chains checked against the longest waiter", chain_checked);
    config_write(REG_TIMING_HI + T_REFIPB, timing_reset_value(1'b0, T_REFIPB));
  endtask

  // counter clear: writes to PERR_COUNT and ILLEGAL_COUNT

  function automatic void push_injected(int bank, logic [ROW_W-1:0] row, logic [PAIR_W-1:0] pair, logic write);
    push_write_reg(REG_ERR_INJECT, 16'd1);
    push_request(make_addr(bank, row, pair), write, 4'h2);
  endfunction

  // Sends one packet into an idle FIFO so that dispatch executes it at the
  // given edge. Its accepting clk_fab edge is moved to the middle of the
  // clk_sch cycle three edges before, away from both clock edges.
  task automatic send_for_dispatch(send_item_t item, longint at);
    realtime target;
    realtime next_edge;
    if (send_queue.size() != 0) begin
      error("bench: a placed packet needs an empty send queue");
      return;
    end
    forever begin
      @(posedge clk_fab);
      target = edge_a + (at - 3 - cycle + 0.5) * period_a;
      next_edge = $realtime + period_fab;
      if (target < next_edge) begin
        error($sformatf("bench: dispatch edge %0d is too close to place a packet for it", at));
        return;
      end
      if (target - next_edge < period_fab) begin
        fab_stretch = target - next_edge;
        send_queue.push_back(item);
        break;
      end
    end
    wait_sent(100);
    if (dispatch_last != at) begin
      error($sformatf("bench: packet placed for dispatch edge %0d is expected at %0d", at, dispatch_last));
    end
  endtask

  // A clearing write or a read of PERR_COUNT placed offset edges after the
  // edge that counts the parity errors of one request, or of two requests in
  // different pseudo-channels whose last halves leave together after a PHY
  // update. An older parity error is counted first, so that a clear always
  // has something to remove. The offset reached is measured from the edge
  // that the last halves seen at the port give.
  task automatic parity_edge_trial(int errors, bit clear, int offset, int trial, output int reached,
                                   output bit together);
    int banks [2] = '{5, 26};
    logic [ID_W-1:0] ids [2];
    logic [ROW_W-1:0] row;
    longint half0;
    longint counted;
    longint placed;
    longint start;
    int ccd;
    send_item_t item;
    row = 19'h00500 + 19'(trial);
    ccd = (timing_hi[T_CCD_L] + 1) / 2;
    pattern = PATTERN_NONE;
    drain(4000);
    push_injected(banks[0], row, 4'h0, 0);
    if (errors == 2) begin
      push_request(make_addr(banks[1], row, 4'h0), 0, 4'h2);
    end
    drain(4000);

    if (errors == 2) begin
      phy_update_begin();
    end
    for (int k = 0; k < errors; k++) begin
      push_injected(banks[k], row, 4'h1, k);
      ids[k] = send_queue[send_queue.size() - 1].packet.id;
      half0_cycle[ids[k]] = -1;
      half1_cycle[ids[k]] = -1;
    end
    if (errors == 2) begin
      wait_sent(2000);
      wait_cycles(8);
      dfi_phyupd_req = 0;
    end
    start = cycle;
    while (half0_cycle[ids[0]] < 0) begin
      @(posedge clk_fab);
      give_up(start + 2000, "the first half of a request with a parity error");
    end
    half0 = half0_cycle[ids[0]];
    together = errors == 1 || half0_cycle[ids[1]] == half0;
    if (!together) begin
      note($sformatf("the two requests with parity errors issue their first halves at cycles %0d and %0d",
                     half0, half0_cycle[ids[1]]));
    end

    if (clear) begin
      push_write_reg(REG_PERR_COUNT, 16'($urandom_range(65535)));
    end else begin
      push_read_reg(REG_PERR_COUNT);
    end
    item = send_queue.pop_back();
    placed = half0 + ccd + 1 + offset;
    send_for_dispatch(item, placed);
    push_read_reg(REG_PERR_COUNT);
    drain(4000);

    counted = half1_cycle[ids[0]] + 1;
    if (errors == 2 && half1_cycle[ids[1]] != half1_cycle[ids[0]]) begin
      together = 0;
    end
    reached = int'(placed - counted);
    wait_cycles(8);
    push_read_reg(REG_PERR_COUNT);
    drain(4000);
  endtask

  // Each set of trials must reach the edge before, the same edge and the
  // edge after the parity errors. A trial whose two requests do not leave
  // together, which a refresh of one bank can cause, is run again.
  task automatic parity_edge_trials(int errors, bit clear, int first, int last);
    bit seen [int];
    string reached_list;
    string what;
    string plural;
    int reached;
    bit together;
    reached_list = "";
    what = clear ? "clear" : "read";
    plural = errors == 2 ? "s" : "";
    for (int offset = first; offset <= last; offset++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        parity_edge_trial(errors, clear, offset, 16 * errors + 8 * clear + 4 * attempt + offset - first, reached,
                          together);
        if (together) begin
          break;
        end
      end
      if (!together) begin
        error($sformatf("the two parity errors of the %s at offset %0d were never counted at one edge", what, offset));
        continue;
      end
      seen[reached] = 1;
      reached_list = {reached_list, $sformatf(" %0d", reached)};
    end
    $display("%s at the edge of %0d parity error%s: offsets%s reached", what, errors, plural, reached_list);
    for (int offset = -1; offset <= 1; offset++) begin
      if (!seen.exists(offset)) begin
        error($sformatf("no %s at offset %0d from %0d parity error%s", what, offset, errors, plural));
      end
    end
  endtask

  // Stops injection and waits until no injected request is queued or in
  // flight. A request that a clk_fab reset drops would leave the injection
  // armed in the block, which the bench could not follow.
  task automatic wait_injections_done();
    longint start;
    bit pending;
    counter_inject = 0;
    start = cycle;
    do begin
      @(posedge clk_fab);
      give_up(start + 4000, "injected requests to finish");
      pending = 0;
      foreach (send_queue[i]) begin
        if (send_queue[i].kind == KIND_WRITE_REG && send_queue[i].packet.addr[23:16] == REG_ERR_INJECT) begin
          pending = 1;
        end
      end
      foreach (scoreboard.requests[r]) begin
        if (scoreboard.requests[r].perr && !scoreboard.requests[r].voided && scoreboard.requests[r].halves < 2) begin
          pending = 1;
        end
      end
    end while (pending || inject_next);
  endtask

  // until the packet at the given place in the send queue has been taken
  task automatic wait_taken(int place);
    longint target;
    longint start;
    target = accepted_total + place + 1;
    start = cycle;
    while (accepted_total < target) begin
      @(posedge clk_fab);
      give_up(start + 2000, "the port to take a clear");
    end
  endtask

  // The last packet pushed goes to the head of the queue, ahead of the
  // request that waits through the release.
  function automatic void move_last_to_head();
    send_item_t item;
    item = send_queue.pop_back();
    send_queue.push_front(item);
  endfunction

  // both counts after a drain, PERR_COUNT against the parity errors that
  // may have been counted since the clear
  task automatic read_counts_in_range();
    perr_range = 1;
    drain(6000);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_read_reg(REG_PERR_COUNT);
    drain(4000);
    perr_range = 0;
  endtask

  // Illegal packets and injected parity errors in random traffic, with
  // clears, a clk_fab reset before one clear and a clk_sch reset after
  // another
  task automatic case_clear_in_traffic();
    pattern = PATTERN_RANDOM;
    write_percent = 40;
    stream_row = 19'h00600;
    counter_percent = 10;
    counter_inject = 1;
    wait_cycles(300);
    push_write_reg(REG_ILLEGAL_COUNT, 16'h0001);
    push_write_reg(REG_PERR_COUNT, 16'h0001);
    wait_cycles(300);
    read_counts_in_range();

    // clk_fab reset in traffic, then clears as the first packets after it
    pattern = PATTERN_RANDOM;
    wait_cycles(200);
    wait_injections_done();
    wait_cycles($urandom_range(40));
    reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
    push_write_reg(REG_PERR_COUNT, 16'h0000);
    move_last_to_head();
    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
    move_last_to_head();
    counter_inject = 1;
    wait_open(20000);
    wait_cycles(400);
    read_counts_in_range();

    // a clear in traffic and a clk_sch reset a few cycles after it is taken
    pattern = PATTERN_RANDOM;
    wait_cycles(200);
    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
    push_write_reg(REG_PERR_COUNT, 16'h0000);
    wait_taken(send_queue.size() - 1);
    wait_cycles($urandom_range(8));
    #($urandom_range(999) * 0.001);
    reset_pulse(0, 1, 0, RESET_SCH_MIN_NS);
    push_read_reg(REG_ILLEGAL_COUNT);
    move_last_to_head();
    push_read_reg(REG_PERR_COUNT);
    move_last_to_head();
    wait_open(20000);
    wait_cycles(400);
    read_counts_in_range();
    counter_percent = 0;
    counter_inject = 0;
  endtask

  // Both counts past 0xFFFF with an illegal packet and an injected parity
  // error in every three packets, then a clear of each.
  task automatic case_saturated();
    longint start;
    longint events;
    pattern = PATTERN_NONE;
    drain(4000);
    push_write_reg(REG_PERR_COUNT, 16'h0000);
    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
    drain(4000);
    start = stream_index;
    stream_row = 19'h00700;
    pattern = PATTERN_COUNTS;
    while (stream_index - start < 65540) begin
      wait_cycles(100);
    end
    pattern = PATTERN_NONE;
    drain(8000);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
    push_injected(3, 19'h00701, 4'h0, 0);
    drain(4000);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_write_reg(REG_PERR_COUNT, 16'h0000);
    push_write_reg(REG_ILLEGAL_COUNT, 16'hFFFF);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
    push_injected(3, 19'h00701, 4'h1, 1);
    drain(4000);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    drain(4000);
    events = stream_index - start + 1;
    $display("saturated counts: %0d illegal packets and %0d injected parity errors, then a clear of each", events,
             events);
  endtask

  task automatic test_counter_clear();
    perr_by_edge = 1;

    // a clear of each count, with write data that is ignored
    for (int k = 0; k < 3; k++) begin
      push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
    end
    push_injected(2, 19'h00310, 4'h0, 0);
    push_injected(19, 19'h00310, 4'h1, 1);
    drain(4000);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_write_reg(REG_ILLEGAL_COUNT, 16'h5A5A);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_read_reg(REG_PERR_COUNT);
    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
    push_write_reg(REG_PERR_COUNT, 16'hFFFF);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    drain(4000);

    // reads and clears in back-to-back packets, and an illegal packet just
    // before and just after a clear (an illegal packet and a configuration
    // write never execute at one edge)
    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
    push_injected(7, 19'h00320, 4'h0, 0);
    drain(4000);
    push_read_reg(REG_PERR_COUNT);
    push_write_reg(REG_PERR_COUNT, 16'h0001);
    push_read_reg(REG_PERR_COUNT);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_write_reg(REG_ILLEGAL_COUNT, 16'h0001);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
    push_config(KIND_ILLEGAL, PTYPE_CFG_READ, {4'h0, 8'h0B, 16'h0});
    push_read_reg(REG_ILLEGAL_COUNT);
    drain(4000);

    // writes to ID and STATUS stay illegal, and so does a count write with
    // reserved address bits set
    push_write_reg(REG_ID, 16'h1234);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_write_reg(REG_STATUS, 16'hFFFF);
    push_read_reg(REG_ILLEGAL_COUNT);
    push_read_reg(REG_ID);
    push_read_reg(REG_STATUS);
    push_config(KIND_ILLEGAL, PTYPE_CFG_WRITE, {4'h4, REG_ILLEGAL_COUNT, 16'h0});
    push_config(KIND_ILLEGAL, PTYPE_CFG_WRITE, {4'h1, REG_PERR_COUNT, 16'h0});
    push_read_reg(REG_ILLEGAL_COUNT);
    push_read_reg(REG_PERR_COUNT);
    drain(4000);

    // Clears and reads at the edge of one and of two parity errors. The
    // halves of a request are 12 cycles apart, so the bench sees the first
    // half in time to place a packet at the edge of the last.
    config_write(REG_TIMING_HI + T_CCD_L, 16'd24);
    config_write(REG_TIMING_HI + T_REFIPB, 16'd8000);
    parity_edge_trials(1, 0, -1, 1);
    parity_edge_trials(1, 1, -2, 2);
    parity_edge_trials(2, 0, -1, 1);
    parity_edge_trials(2, 1, -2, 2);
    config_write(REG_TIMING_HI + T_CCD_L, timing_reset_value(1'b0, T_CCD_L));
    config_write(REG_TIMING_HI + T_REFIPB, timing_reset_value(1'b0, T_REFIPB));

    case_clear_in_traffic();
    case_saturated();
  endtask

  // main
  initial begin
    channel = new();
    scoreboard = new();
    error_count = 0;
    finished = 0;
    powered = 0;
    cycle = 0;
    switching = 0;
    switch_count = 0;
    frequency_changes = 0;
    frequency_pending = 0;
    init_start_rise = 0;
    phy_updates = 0;
    ack_fall_deadline = 0;
    last_change = 0;
    sch_fall_time = 0;
    sch_release_time = 0;
    pattern = PATTERN_NONE;
    gap_percent = 0;
    write_percent = 0;
    stream_index = 0;
    stream_row = '0;
    next_id = 0;
    probe_bank = -1;
    probe_active = 0;
    probe_contended = 0;
    fab_epoch_old = 0;
    port_reopened = 0;
    id_pool = 0;
    data_cycles = 28;
    accepted_total = 0;
    last_completion_cycle = -100;
    old_columns = 0;
    old_column_time = 0;
    old_column_last = 0;
    old_column_switches = 0;
    reset_credit_time = 0;
    reset_credit_wait = 0;
    credit_ready_gap = 1.0e9;
    drain_gap = 1.0e9;
    edge_fab_previous = 0;
    last_stale_due = 0;
    stale_margin = 1.0e9;
    sch_live_at_fall = 0;
    watch_valid = 0;
    watch_half0 = -1;
    last_read[0] = -1;
    last_read[1] = -1;
    pattern_pc = 0;
    two_banks = '{0, 4};
    precharge_bank = -1;
    precharge_late = -1;
    closing_bank = -1;
    closing_cycle = -1;
    last_row_bank[0] = 0;
    last_row_bank[1] = BANKS_PER_PC;
    foreach (row_first[b]) begin
      row_first[b] = -1;
      activate_first[b] = -1;
    end
    activate_bank = -1;
    activate_late = -1;
    held_watch = 0;
    chain_active = 0;
    chain_checked = 0;
    scan_check = 0;
    scan_edge = 0;
    foreach (bank_last_done[b]) begin
      bank_last_done[b] = -1;
    end
    column_last_cycle[0] = -1;
    column_last_cycle[1] = -1;
    column_last_group[0] = -1;
    column_last_group[1] = -1;
    foreach (group_back_to_back[g]) begin
      group_back_to_back[g] = 0;
    end
    foreach (id_holds[i]) begin
      id_holds[i] = 0;
      id_beats[i] = 0;
      id_generation[i] = 0;
    end
    window_empty[0] = 0;
    window_empty[1] = 0;
    credit_before_data = 0;
    fab_epoch_count = 0;
    ready_since_fab_reset = 0;
    perr_count = new();
    perr_by_edge = 0;
    perr_range = 0;
    perr_seen = 0;
    perr_seen_at_clear = 0;
    injected_at_clear = 0;
    dispatch_last = 0;
    slot_free = 0;
    dispatch_known = 0;
    dispatch_bound = 0;
    dispatch_quiet = 0;
    bypass_write_bound = -1;
    counter_percent = 0;
    counter_inject = 0;
    ready_early_seen = 0;
    epoch_known = 0;
    epoch_value = 0;
    rate_planned = 0;
    sequence_cycle = 0;
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    sch_grace_edges = fault == "DR16" ? 0 : SCH_RESET_EDGES;
    fab_reset_edges = 0;
    sch_reset_edges = 0;
    window_open = 0;
    columns_total = 0;
    refresh_seen_cycle[0] = 0;
    refresh_seen_cycle[1] = 0;
    fab_req_valid = 0;
    fab_req_data = '0;
    dfi_init_complete = 0;
    dfi_phyupd_req = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_fab_n = 1;
    rst_sch_n = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload_hi";
    end
    strap_rate_lo = test_name == "workload_lo";
    port_clock = strap_rate_lo;
    $display("test %s, clk_hbm_a %0.3f ns, seed %0d", test_name, period_a, seed);
    power_up();
    case (test_name)
      "workload_hi", "workload_lo": test_workload();
      "latency": test_latency();
      "refresh_limit": test_refresh_limit();
      "rate_switch": test_rate_switch();
      "reset_fab": test_reset(1, 0);
      "reset_sch": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "config": test_config();
      "order_illegal_parity": test_order_illegal_parity();
      "direction_hold": test_direction_hold();
      "counter_clear": test_counter_clear();
      default: error({"unknown test ", test_name});
    endcase
    drain(8000);
    finish_run();
  end

  // watchdog and error limit
  initial begin
    string name;
    realtime limit;
    limit = 60000.0;
    if ($value$plusargs("test=%s", name) && name == "counter_clear") begin
      limit = 400000.0;
    end
    #(limit);
    error("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    wait (error_limit > 0 && error_count >= error_limit);
    finish_run();
  end

endmodule
