`timescale 1ns/1ps
// Angora-PCS gate-level testbench: the routed netlist with SDF, under Icarus
//
// Icarus cannot compile the reference model, so the bench writes the east port,
// the accepted requests and the credits to a trace, and
// tb/angora_pcs_gate_check.sv replays it through the model.
module angora_pcs_gate_tb;
  import pcs_pkg::*;

  localparam realtime RESET_SCH_MIN_NS = 5.0;
  localparam realtime PHASE_MIN_NS = 0.625;
  localparam int LATENCY_LIMIT = 10;
  localparam int SEND_DEPTH = 4096;
  localparam realtime WATCHDOG_NS = 40000.0;

  // clk_fab edges after rst_sch_n falls in which a credit may still arrive
  localparam int SCH_RESET_EDGES = 4;

  // run settings
  string test_name;
  string cases_dir;
  string sdf_file;
  string trace_file;
  int trace;
  realtime period_a;
  realtime period_b;
  realtime period_fab;

  // clocks
  logic clk_fab;
  logic clk_hbm_a;
  logic clk_hbm_b;
  logic clk_scan;
  realtime fab_stretch;
  realtime edge_a;
  realtime edge_fab;

  // ports
  logic fab_req_valid;
  logic [REQ_W-1:0] fab_req_data;
  wire fab_req_ready;
  wire fab_crd_valid;
  wire [CRD_W-1:0] fab_crd_data;
  wire [DFI_ROW_W-1:0] dfi_row_p0;
  wire [DFI_ROW_W-1:0] dfi_row_p1;
  wire [DFI_COL_W-1:0] dfi_col_p0;
  wire [DFI_COL_W-1:0] dfi_col_p1;
  wire dfi_init_start;
  wire dfi_frequency;
  wire dfi_phyupd_ack;
  logic dfi_init_complete;
  logic dfi_phyupd_req;
  wire [DP_TAG_W-1:0] dp_tag_p0;
  wire [DP_TAG_W-1:0] dp_tag_p1;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;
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

  // Phase monitors of the clock sinks, the switch's internal clocks and the
  // port register clocks, written with the netlist by scripts/write_sdf.tcl
  `include "gate_refs.vh"

  int error_count;
  bit finished;

  // east port and sequences
  longint cycle;
  int port_clock;
  bit powered;
  bit switching;
  int switch_target;
  int switch_count;
  bit self_refresh [2];
  int commands_seen;
  realtime release_time;
  realtime sch_fall_time;
  longint sch_fall_edges;

  // clk_sch edges at the switch output, by source
  longint root_edges;
  int last_source;
  realtime last_old_edge;
  realtime first_new_edge;
  bit new_source_seen;

  // frequency handshake of the running switch
  realtime freq_time;
  longint freq_edges;
  bit freq_pending;
  realtime start_rise_time;
  realtime complete_fall_time;
  realtime switch_end_time;
  int phy_epoch;

  // front end
  logic [REQ_W-1:0] send_packet [SEND_DEPTH];
  int send_head;
  int send_tail;
  int next_id;
  int accepted;
  int completed;
  bit reset_credit_due;
  int sch_reset_edges;
  int fab_edges;

  // latency probe
  bit probe_active;
  bit probe_contended;
  int probe_bank;
  longint probe_start_edges;
  realtime probe_phase;
  int probe_latency;
  longint sync_edges;
  realtime sync_edge_time;

  // Dispatch edges, counted as cycle counts the pin edges: the S1 edge that
  // follows pin edge k is edge k of the flops, and a command launched there
  // is captured at pin edge k + 1.
  longint sync_cycle;
  realtime sync_delay;
  realtime fab_delay;
  longint dispatch_last;
  longint slot_free;

  // a packet placed at the edge that counts a parity error
  int ccd_cycles;
  int watch_id;
  longint watch_half0;
  longint watch_half1;
  bit place_pending;
  longint place_at;

  // phases: index SINK_COUNT is the switch output
  realtime edge_time [SINK_COUNT + 1];
  bit edge_known [SINK_COUNT + 1];
  realtime shortest_high [SINK_COUNT + 1];
  realtime shortest_low [SINK_COUNT + 1];
  longint phases_counted;
  realtime switch_phase_shortest;
  realtime steady_phase_shortest;
  realtime reset_phase_shortest;
  realtime reset_windows [64];
  int reset_window_count;

  // figures
  int latency_worst;
  int latency_samples;
  realtime east_delay_latest;

  function automatic void error(string text);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
      $fflush();
    end
  endfunction

  // clocks
  initial begin
    clk_fab = 0;
    clk_hbm_a = 0;
    clk_hbm_b = 0;
    clk_scan = 0;
    fab_stretch = 0;
    period_a = 1.25;
    period_b = 1.0 / 0.6;
    period_fab = 1.0;
    fork
      begin
        #(0.137);
        forever begin
          edge_a = $realtime;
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
          clk_hbm_b = 1;
          #(first_b + (n - 0.5) * period_b - $realtime);
          clk_hbm_b = 0;
          #(first_b + n * period_b - $realtime);
        end
      end
      begin
        #(0.293);
        forever begin
          edge_fab = $realtime;
          clk_fab = 1;
          #(period_fab / 2);
          clk_fab = 0;
          #(period_fab / 2 + fab_stretch);
          fab_stretch = 0;
        end
      end
    join_none
  end

  // Phase of every monitored clock. A phase that overlaps the first 2 ns of a
  // clk_sch reset is kept apart, because the specification lets the reset cut
  // the high phase in progress.
  function automatic bit in_reset_window(realtime start, realtime stop);
    for (int i = 0; i < reset_window_count; i++) begin
      if (stop >= reset_windows[i] && start <= reset_windows[i] + 2.0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string clock_label(int index);
    if (index == SINK_COUNT) begin
      return "u_clock_switch.u_test_mux/Y";
    end
    return sink_label(index);
  endfunction

  function automatic void phase_edge(int index, logic value);
    realtime now;
    realtime width;
    now = $realtime;
    if (!powered) begin
      return;
    end
    // A clock gate's enable is known from the first clk_sch edge after reset.
    if (value !== 1'b0 && value !== 1'b1) begin
      if (rst_sch_n && root_edges - sch_fall_edges > 2) begin
        error($sformatf("clock %s is unknown", clock_label(index)));
      end
      return;
    end
    if (edge_known[index] && edge_time[index] > release_time) begin
      width = now - edge_time[index];
      if (in_reset_window(edge_time[index], now)) begin
        if (width < reset_phase_shortest) begin
          reset_phase_shortest = width;
        end
      end else begin
        phases_counted++;
        if (switching || $realtime - switch_end_time < 20.0) begin
          if (width < switch_phase_shortest) begin
            switch_phase_shortest = width;
          end
        end else if (width < steady_phase_shortest) begin
          steady_phase_shortest = width;
        end
        if (value == 1'b0 && width < shortest_high[index]) begin
          shortest_high[index] = width;
        end
        if (value == 1'b1 && width < shortest_low[index]) begin
          shortest_low[index] = width;
        end
      end
    end
    edge_time[index] = now;
    edge_known[index] = 1;
  endfunction

  // switch output: phase, and the source of each rising edge
  always @(switch_clock) begin
    int source;
    phase_edge(SINK_COUNT, switch_clock);
    if (switch_clock === 1'b1 && powered) begin
      root_edges++;
      source = gated_a === 1'b1 && gated_b === 1'b0 ? 0 : gated_b === 1'b1 && gated_a === 1'b0 ? 1 : -1;
      if (source < 0) begin
        error($sformatf("clk_sch edge with gated clocks a %b and b %b", gated_a, gated_b));
      end else begin
        if (source != port_clock) begin
          if (!switching) begin
            error($sformatf("clk_sch edge from clk_hbm_%s outside a rate switch", source == 1 ? "b" : "a"));
          end else if (!new_source_seen) begin
            new_source_seen = 1;
            first_new_edge = $realtime;
            if (dfi_init_complete !== 1'b0 || complete_fall_time <= start_rise_time) begin
              error("clk_sch moves to the new source before dfi_init_complete falls");
            end
          end
        end else begin
          last_old_edge = $realtime;
          if (new_source_seen) begin
            error("clk_sch edge from the old source after the new source started");
          end
        end
        last_source = source;
      end
    end
  end

  // S1 of the ingress write pointer counts the latency edges
  always @(posedge pointer_sync_clock) begin
    sync_edges++;
    sync_edge_time = $realtime;
    sync_cycle = cycle;
    sync_delay = $realtime - edge_a;
  end

  // trace for the reference model
  function automatic void trace_line(string text);
    if (trace != 0) begin
      $fdisplay(trace, "%0d %s", cycle, text);
    end
  endfunction

  // every functional output known once reset has acted
  function automatic bit east_known();
    return ^{dfi_row_p0, dfi_row_p1, dfi_col_p0, dfi_col_p1, dp_tag_p0, dp_tag_p1, dfi_init_start, dfi_frequency,
             dfi_phyupd_ack} !== 1'bx;
  endfunction

  function automatic bit east_controls_idle();
    return dfi_row_p0[26:24] == 3'd0 && dfi_row_p1[26:24] == 3'd0 && dfi_col_p0[10:9] == 2'd0 &&
           dfi_col_p1[10:9] == 2'd0 && !dp_tag_p0[24] && !dp_tag_p1[24];
  endfunction

  function automatic void watch_halves(dp_tag_t tag);
    if (tag.valid && tag.id == watch_id[ID_W-1:0]) begin
      if (!tag.half && watch_half0 < 0) begin
        watch_half0 = cycle;
      end
      if (tag.half && watch_half1 < 0) begin
        watch_half1 = cycle;
      end
    end
  endfunction

  // PHY capture at the PLL edge on the east pins
  function automatic void east_capture(int source);
    dfi_row_t r0;
    dfi_row_t r1;
    bit busy;
    if (finished || !powered) begin
      return;
    end
    if (source == port_clock) begin
      cycle++;
    end else if (!switching) begin
      return;
    end
    if (!rst_sch_n || root_edges - sch_fall_edges < 2) begin
      return;
    end
    if (!east_known()) begin
      error("east output unknown after reset");
      return;
    end
    if (source != port_clock) begin
      return;
    end
    r0 = dfi_row_p0;
    r1 = dfi_row_p1;
    busy = !east_controls_idle();
    if (!busy) begin
      return;
    end
    commands_seen++;
    watch_halves(dp_tag_p0);
    watch_halves(dp_tag_p1);

    // Latency probe. The pin edge that captures a command comes before the
    // S1 clock edge of the same cycle, so the count stops at the edge that
    // launched it.
    if (probe_active) begin
      if (r0.op == ROW_ACT && int'({r0.pc, r0.bg, r0.ba}) == probe_bank) begin
        probe_active = 0;
        probe_latency = int'(sync_edges - probe_start_edges);
      end else begin
        probe_contended = 1;
      end
    end
    if (switching) begin
      error("command during the DFI frequency change");
    end
    if (!dfi_init_complete) begin
      error("command while dfi_init_complete is low");
    end
    if (r0.op == ROW_SRE && r1.op == ROW_SRE) begin
      self_refresh[0] = 1;
      self_refresh[1] = 1;
    end
    if (r0.op == ROW_SRX && r1.op == ROW_SRX) begin
      self_refresh[0] = 0;
      self_refresh[1] = 0;
    end
    trace_line($sformatf("cmd %07h %07h %03h %03h %07h %07h", dfi_row_p0, dfi_row_p1, dfi_col_p0, dfi_col_p1,
                         dp_tag_p0, dp_tag_p1));
  endfunction

  always @(posedge clk_hbm_a) begin
    east_capture(0);
  end

  always @(posedge clk_hbm_b) begin
    east_capture(1);
  end

  // latest change of an east output after its pin edge
  always @(dfi_row_p0 or dfi_row_p1 or dfi_col_p0 or dfi_col_p1 or dp_tag_p0 or dp_tag_p1) begin
    if (powered && rst_sch_n && port_clock == 0 && !switching && $realtime - edge_a > east_delay_latest &&
        $realtime > release_time + 200.0) begin
      east_delay_latest = $realtime - edge_a;
    end
  end

  // PHY model: reset and initialization
  task automatic phy_set_init_complete(int epoch, realtime delay, logic value);
    #(delay);
    if (epoch == phy_epoch && rst_sch_n) begin
      dfi_init_complete = value;
      if (!value) begin
        complete_fall_time = $realtime;
      end
    end
  endtask

  always @(negedge rst_sch_n) begin
    phy_epoch++;
    dfi_init_complete = 0;
  end

  always @(posedge rst_sch_n) begin
    fork
      phy_set_init_complete(phy_epoch, 60.0, 1);
    join_none
  end

  // PHY model: DFI frequency change, checked step by step
  always @(dfi_frequency) begin
    if (powered && rst_sch_n && root_edges - sch_fall_edges > 1 && !finished) begin
      if (dfi_frequency !== 1'b0 && dfi_frequency !== 1'b1) begin
        error("dfi_frequency unknown");
      end else if (switching || dfi_init_start) begin
        error("dfi_frequency changes during a frequency change");
      end else if (!(self_refresh[0] && self_refresh[1])) begin
        error("dfi_frequency changes outside self-refresh");
      end else begin
        freq_time = $realtime;
        freq_edges = root_edges;
        freq_pending = 1;
      end
    end
  end

  always @(posedge dfi_init_start) begin
    if (powered && rst_sch_n && !finished) begin
      start_rise_time = $realtime;
      if (!freq_pending) begin
        error("dfi_init_start rises without a new dfi_frequency");
      end else if (root_edges - freq_edges < 1) begin
        error("dfi_init_start rises in the clk_sch cycle of the dfi_frequency change");
      end
      if (last_source != port_clock) begin
        error("dfi_init_start does not rise on the old clock");
      end
      if (!(self_refresh[0] && self_refresh[1])) begin
        error("dfi_init_start rises outside self-refresh");
      end
      if (!dfi_init_complete) begin
        error("dfi_init_start rises while dfi_init_complete is low");
      end
      if (int'(dfi_frequency) == port_clock) begin
        error("DFI frequency change to the rate already running");
      end
      freq_pending = 0;
      switching = 1;
      switch_target = dfi_frequency;
      new_source_seen = 0;
      fork
        phy_set_init_complete(phy_epoch, 15.0, 0);
      join_none
    end
  end

  always @(negedge dfi_init_start) begin
    if (powered && rst_sch_n && switching && !finished) begin
      if (dfi_init_complete) begin
        error("dfi_init_start falls before the PHY lowered dfi_init_complete");
      end
      if (!new_source_seen || last_source != switch_target) begin
        error("dfi_init_start does not fall on the new clock");
      end
      $display("switch %0d to %0s MHz: dfi_frequency %0.3f ns, dfi_init_start rises %0.3f, dfi_init_complete falls %0.3f, last old edge %0.3f, first new edge %0.3f, dfi_init_start falls %0.3f",
               switch_count + 1, switch_target == 1 ? "600" : "800", freq_time, start_rise_time,
               complete_fall_time, last_old_edge, first_new_edge, $realtime);
      port_clock = switch_target;
      switching = 0;
      new_source_seen = 0;
      switch_end_time = $realtime;
      switch_count++;
      trace_line($sformatf("rate %0d", port_clock));
      $fflush();
      fork
        phy_set_init_complete(phy_epoch, 25.0, 1);
      join_none
    end
  end

  // front end, on the clock at the west port registers
  always @(posedge fab_port_clock) begin
    bit ready;
    bit valid;
    crd_word_t word;
    fab_delay = $realtime - edge_fab;
    ready = fab_req_ready;
    valid = fab_req_valid;
    word = fab_crd_data;
    if (powered && !finished) begin
      fab_edges++;
      if (!rst_sch_n) begin
        sch_reset_edges++;
        if (sch_reset_edges == SCH_RESET_EDGES) begin
          trace_line("grace_end");
        end
      end
      if (fab_edges > 2 && ^{fab_req_ready, fab_crd_valid, fab_crd_data} === 1'bx) begin
        error("west output unknown after reset");
      end
      if (ready && !rst_sch_n) begin
        error("fab_req_ready high while rst_sch_n is low");
      end
      if (valid && ready) begin
        accept_head();
      end
      if (fab_crd_valid === 1'b1) begin
        trace_line($sformatf("credit %012h", fab_crd_data));
        if (word.ctype == CTYPE_RESET) begin
          if (!reset_credit_due) begin
            error("reset credit without a clk_sch reset");
          end
          reset_credit_due = 0;
        end else if (word.ctype == CTYPE_COMPLETION && !reset_credit_due) begin
          completed++;
        end
      end
    end
    #0.2;
    fab_req_valid = send_head != send_tail;
    fab_req_data = send_head != send_tail ? send_packet[send_head % SEND_DEPTH] : '0;
  end

  function automatic void accept_head();
    req_pkt_t packet;
    if (send_head == send_tail) begin
      error("bench lost its head packet");
      return;
    end
    packet = send_packet[send_head % SEND_DEPTH];
    send_head++;
    if (reset_credit_due) begin
      error("packet accepted after a clk_sch reset before the reset credit");
    end
    if (packet.ptype == PTYPE_REQUEST) begin
      accepted++;
      void'(dispatch_edge(packet.ptype));
      trace_line($sformatf("accept %07h %0d %03h %0h %02h", packet.addr, packet.write, packet.id, packet.qos,
                           packet.wbuf));
      if (probe_bank >= 0 && int'({packet.addr[0], packet.addr[2:1], packet.addr[4:3]}) == probe_bank) begin
        probe_active = 1;
        probe_contended = 0;
        probe_start_edges = sync_edges;
        probe_phase = $realtime - sync_edge_time;
      end
    end else begin
      trace_line($sformatf("config %0d %07h %03h %0d %02h %0d", packet.ptype, packet.addr, packet.id, packet.write,
                           packet.wbuf, dispatch_edge(packet.ptype)));
    end
  endfunction

  // Dispatch edge of an accepted packet in an idle FIFO: S1, S2 and D take
  // the three flop edges after the accepting edge, a packet waits one edge
  // behind the one ahead, and a read-back or error credit waits for the
  // slot, which takes one on every second edge at most. The bench does not
  // know which writes are illegal, so it leaves out their error credits.
  function automatic longint dispatch_edge(logic [1:0] ptype);
    longint at;
    bit slot;
    slot = ptype == PTYPE_CFG_READ || ptype == PTYPE_ILLEGAL;
    at = sync_cycle + 3;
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

  // Waits for the first half of the last request and sets the dispatch edge
  // of the next packet: offset edges after the one that counts the parity
  // error of that request's last half.
  task automatic parity_edge(int offset);
    longint start;
    start = cycle;
    while (watch_half0 < 0) begin
      @(posedge clk_fab);
      give_up(cycle > start + 2000, "the first half of the request with a parity error");
    end
    place_at = watch_half0 + ccd_cycles + offset;
    place_pending = 1;
  endtask

  // Sends one packet into the idle FIFO so that it is taken half a clk_sch
  // cycle after the S1 edge three before its dispatch edge.
  task automatic send_placed(logic [1:0] ptype, logic [27:0] addr);
    realtime desired;
    realtime next_edge;
    longint start;
    start = cycle;
    place_pending = 0;
    while (send_head != send_tail) begin
      @(posedge clk_fab);
      give_up(cycle > start + 2000, "the port to take the packets ahead of a placed one");
    end
    forever begin
      @(posedge clk_fab);
      desired = edge_a + (place_at - 3 - cycle + 0.5) * period_a + sync_delay - fab_delay;
      next_edge = $realtime + period_fab;
      if (desired < next_edge) begin
        error($sformatf("dispatch edge %0d is too close to place a packet for it", place_at));
        return;
      end
      if (desired - next_edge < period_fab) begin
        fab_stretch = desired - next_edge;
        push_packet(ptype, addr, 1'b0, 4'h0);
        break;
      end
    end
    while (send_head != send_tail) begin
      @(posedge clk_fab);
      give_up(cycle > start + 2000, "the port to take a placed packet");
    end
    if (dispatch_last != place_at) begin
      error($sformatf("packet placed for dispatch edge %0d is expected at %0d", place_at, dispatch_last));
    end
    while (watch_half1 < 0) begin
      @(posedge clk_fab);
      give_up(cycle > start + 2000, "the last half of the request with a parity error");
    end
    $display("packet placed at edge %0d, %0d after the edge that counts the parity error", place_at,
             place_at - watch_half1);
    if (watch_half1 != watch_half0 + ccd_cycles) begin
      error($sformatf("last half at cycle %0d, %0d cycles after the first, %0d planned", watch_half1,
                      watch_half1 - watch_half0, ccd_cycles));
    end
  endtask

  // a configuration or illegal packet, placed when a parity_edge step asked for it
  task automatic push_config(logic [1:0] ptype, logic [27:0] addr);
    if (ptype == PTYPE_CFG_WRITE && addr[23:16] == REG_TIMING_HI + T_CCD_L) begin
      ccd_cycles = (addr[15:0] + 1) / 2;
    end
    if (place_pending) begin
      send_placed(ptype, addr);
    end else begin
      push_packet(ptype, addr, 1'b0, 4'h0);
    end
  endtask

  function automatic void push_packet(logic [1:0] ptype, logic [27:0] addr, logic write, logic [3:0] qos);
    req_pkt_t packet;
    packet.ptype = ptype;
    packet.wbuf = next_id[4:0];
    packet.qos = qos;
    packet.id = next_id[11:0];
    packet.write = write;
    packet.addr = addr;
    next_id++;
    send_packet[send_tail % SEND_DEPTH] = packet;
    send_tail++;
  endfunction

  function automatic logic [27:0] make_addr(int bank, logic [ROW_W-1:0] row, logic [PAIR_W-1:0] pair);
    logic [27:0] addr;
    addr[0] = bank[4];
    addr[2:1] = bank[3:2];
    addr[4:3] = bank[1:0];
    addr[8:5] = pair;
    addr[27:9] = row;
    return addr;
  endfunction

  // wait tasks
  task automatic wait_cycles(int count);
    longint deadline;
    deadline = cycle + count;
    while (cycle < deadline) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic give_up(bit failed, string what);
    if (failed) begin
      error({"timed out waiting for ", what});
      finish_run();
    end
  endtask

  task automatic wait_open();
    longint deadline;
    deadline = cycle + 4000;
    while (!(fab_req_ready === 1'b1 && rst_sch_n)) begin
      @(posedge clk_fab);
      give_up(cycle > deadline, "fab_req_ready after reset");
    end
  endtask

  task automatic drain();
    longint deadline;
    deadline = cycle + 4000;
    while (send_head != send_tail || completed < accepted) begin
      @(posedge clk_fab);
      give_up(cycle > deadline, $sformatf("%0d requests to complete", accepted - completed));
    end
  endtask

  task automatic wait_switches(int count);
    longint deadline;
    deadline = cycle + 8000;
    while (switch_count < count || switching || !dfi_init_complete) begin
      @(posedge clk_fab);
      give_up(cycle > deadline, $sformatf("rate switch %0d", count));
    end
  endtask

  // A clk_sch reset of the minimum length, kept off the clk_fab edge. The
  // east controls must idle and fab_req_ready must fall at once.
  task automatic reset_sch_pulse();
    #(0.3);
    $display("rst_sch_n falls at %0.3f ns, scheduler at %0s MHz", $realtime, port_clock == 1 ? "600" : "800");
    rst_sch_n = 0;
    sch_fall_time = $realtime;
    sch_fall_edges = root_edges;
    reset_windows[reset_window_count % 64] = $realtime;
    reset_window_count++;
    sch_reset_edges = 0;
    reset_credit_due = 1;
    switching = 0;
    freq_pending = 0;
    self_refresh[0] = 0;
    self_refresh[1] = 0;
    trace_line($sformatf("reset_sch %0d", strap_rate_lo));
    $fflush();
    port_clock = strap_rate_lo;
    accepted = 0;
    completed = 0;
    // a request waits at the port through the release
    if (send_head == send_tail) begin
      push_packet(PTYPE_REQUEST, make_addr(3, 19'h00055, 4'h1), 1'b0, 4'h2);
    end
    #(1.0);
    if (!east_controls_idle()) begin
      error("east port not idle 1 ns after rst_sch_n fell");
    end
    if (fab_req_ready !== 1'b0) begin
      error("fab_req_ready not low 1 ns after rst_sch_n fell");
    end
    #(RESET_SCH_MIN_NS - 1.0);
    rst_sch_n = 1;
    wait_open();
    if (reset_credit_due) begin
      error("fab_req_ready rose before the reset credit");
    end
  endtask

  // case files: one step a line, # starts a comment
  //   req BANK ROW PAIR WRITE QOS    request (ROW in hex)
  //   rate VALUE                     RATE_SEL write
  //   timing ADDRESS VALUE           register write (hex)
  //   wait_switch COUNT              until COUNT rate switches have finished
  //   idle CYCLES                    wait
  //   drain                          until every request has its credit
  //   reset_sch                      rst_sch_n pulse at the minimum length
  task automatic run_case(string name);
    int file;
    string step;
    int bank;
    int row;
    int pair;
    int write;
    int qos;
    int value;
    int address;
    int line;
    file = $fopen({cases_dir, "/", name}, "r");
    if (file == 0) begin
      error({"cannot open case file ", cases_dir, "/", name});
      finish_run();
    end
    line = 0;
    while ($fscanf(file, "%s", step) == 1) begin
      line++;
      if (step.substr(0, 0) == "#") begin
        void'($fgets(step, file));
        continue;
      end
      // Icarus cannot compare strings in a case statement.
      if (step == "req") begin
        if ($fscanf(file, "%d %h %d %d %d", bank, row, pair, write, qos) != 5) begin
          error($sformatf("%s: malformed req", name));
          finish_run();
        end
        watch_id = next_id;
        watch_half0 = -1;
        watch_half1 = -1;
        push_packet(PTYPE_REQUEST, make_addr(bank, row[ROW_W-1:0], pair[PAIR_W-1:0]), write[0], qos[3:0]);
      end else if (step == "rate") begin
        void'($fscanf(file, "%d", value));
        push_config(PTYPE_CFG_WRITE, {4'h0, REG_RATE_SEL, 16'(value)});
      end else if (step == "timing" || step == "write") begin
        void'($fscanf(file, "%h %h", address, value));
        push_config(PTYPE_CFG_WRITE, {4'h0, address[7:0], value[15:0]});
      end else if (step == "read") begin
        void'($fscanf(file, "%h", address));
        push_config(PTYPE_CFG_READ, {4'h0, address[7:0], 16'h0000});
      end else if (step == "illegal") begin
        push_config(PTYPE_ILLEGAL, 28'h0000000);
      end else if (step == "parity_edge") begin
        void'($fscanf(file, "%d", value));
        parity_edge(value);
      end else if (step == "wait_switch") begin
        void'($fscanf(file, "%d", value));
        wait_switches(value);
      end else if (step == "idle") begin
        void'($fscanf(file, "%d", value));
        wait_cycles(value);
      end else if (step == "drain") begin
        drain();
      end else if (step == "reset_sch") begin
        reset_sch_pulse();
      end else begin
        error($sformatf("%s: unknown step %s", name, step));
        finish_run();
      end
    end
    $fclose(file);
  endtask

  // latency: one request at a time to a bank that has not been used, with
  // the accepting clk_fab edge placed at each offset of the phase list after
  // a clk_hbm_a edge
  task automatic test_latency();
    int file;
    int offset_ps;
    int bank;
    realtime next_phase;
    realtime target;
    string step;
    file = $fopen({cases_dir, "/latency_phases.txt"}, "r");
    if (file == 0) begin
      error("cannot open latency_phases.txt");
      finish_run();
    end
    // refresh out of the way, as in the RTL run
    push_packet(PTYPE_CFG_WRITE, {4'h0, REG_TIMING_HI + 8'(T_REFIPB), 16'd8000}, 1'b0, 4'h0);
    wait_cycles(400);
    bank = 0;
    while ($fscanf(file, "%s", step) == 1) begin
      if (step.substr(0, 0) == "#") begin
        void'($fgets(step, file));
        continue;
      end
      offset_ps = step.atoi();
      if (bank >= 32) begin
        error("more phases than banks");
        break;
      end
      wait_cycles(4);
      @(posedge clk_fab);
      next_phase = $realtime + period_fab - edge_a;
      while (next_phase >= period_a) begin
        next_phase -= period_a;
      end
      target = offset_ps / 1000.0;
      fab_stretch = target - next_phase;
      if (fab_stretch < 0) begin
        fab_stretch += period_a;
      end
      probe_bank = bank;
      probe_latency = -1;
      push_packet(PTYPE_REQUEST, make_addr(bank, 19'h00777 + 19'(bank), 4'(bank % 16)), bank % 3 == 0, 4'h3);
      drain();
      wait_cycles(8);
      if (probe_latency < 0) begin
        error($sformatf("no ACT for the probe to bank %0d", bank));
      end else if (!probe_contended) begin
        $display("latency probe bank %0d: %0d cycles, accepted %0.3f ns after an S1 clock edge (offset %0d ps)", bank,
                 probe_latency, probe_phase, offset_ps);
        latency_samples++;
        if (probe_latency > latency_worst) begin
          latency_worst = probe_latency;
        end
      end
      probe_bank = -1;
      bank++;
    end
    $fclose(file);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("latency probes %0d of %0d without contention", latency_samples, bank);
    if (latency_worst > LATENCY_LIMIT) begin
      error($sformatf("latency %0d cycles, limit %0d", latency_worst, LATENCY_LIMIT));
    end
    if (latency_samples < bank - 2) begin
      error("too few latency probes without contention");
    end
  endtask

  task automatic finish_run();
    realtime root_high;
    realtime root_low;
    realtime sink_high;
    realtime sink_low;
    int high_at;
    int low_at;
    if (finished) begin
      return;
    end
    finished = 1;
    trace_line("end");
    if (trace != 0) begin
      $fclose(trace);
    end
    root_high = shortest_high[SINK_COUNT];
    root_low = shortest_low[SINK_COUNT];
    sink_high = 1.0e9;
    sink_low = 1.0e9;
    high_at = 0;
    low_at = 0;
    for (int i = 0; i < SINK_COUNT; i++) begin
      if (shortest_high[i] < sink_high) begin
        sink_high = shortest_high[i];
        high_at = i;
      end
      if (shortest_low[i] < sink_low) begin
        sink_low = shortest_low[i];
        low_at = i;
      end
    end
    $display("FIGURE switch_output_high_ns %0.3f", root_high);
    $display("FIGURE switch_output_low_ns %0.3f", root_low);
    $display("FIGURE sink_high_ns %0.3f", sink_high);
    $display("FIGURE sink_low_ns %0.3f", sink_low);
    $display("shortest sink high phase at %s", sink_label(high_at));
    $display("shortest sink low phase at %s", sink_label(low_at));
    $display("%0d phases counted at the switch output and %0d sinks", phases_counted, SINK_COUNT);
    $display("FIGURE steady_phase_ns %0.3f", steady_phase_shortest);
    if (switch_count > 0) begin
      $display("FIGURE switch_phase_ns %0.3f", switch_phase_shortest);
    end
    if (reset_phase_shortest < 1.0e9) begin
      $display("shortest phase within 2 ns of a clk_sch reset, not counted: %0.3f ns", reset_phase_shortest);
    end
    $display("latest east output change after its clk_hbm_a edge %0.3f ns", east_delay_latest);
    $display("requests %0d accepted and %0d completed since the last reset, %0d east cycles with commands, %0d rate switches",
             accepted, completed, commands_seen, switch_count);
    if (root_high < PHASE_MIN_NS - 1.0e-6 || root_low < PHASE_MIN_NS - 1.0e-6) begin
      error($sformatf("clk_sch phase of %0.3f ns at the switch output", root_high < root_low ? root_high : root_low));
    end
    // A shortfall that steady running shows as well comes from unequal rise
    // and fall delays on the way from the pin, not from the switch.
    if (steady_phase_shortest < PHASE_MIN_NS - 1.0e-6 && switch_count > 0 &&
        switch_phase_shortest >= steady_phase_shortest - 1.0e-6) begin
      $display("the shortest phase in rate switches (%0.3f ns) is no shorter than in steady running (%0.3f ns)",
               switch_phase_shortest, steady_phase_shortest);
    end
    if (sink_high < PHASE_MIN_NS - 1.0e-6 || sink_low < PHASE_MIN_NS - 1.0e-6) begin
      error($sformatf("clk_sch phase of %0.3f ns at %s", sink_high < sink_low ? sink_high : sink_low,
                      sink_label(sink_high < sink_low ? high_at : low_at)));
    end
    if (phases_counted == 0) begin
      error("no clk_sch phase was measured");
    end
    if (error_count == 0) begin
      $display("GATE PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("GATE FAIL");
    end
    $finish;
  endtask

  // main
  initial begin
    error_count = 0;
    finished = 0;
    powered = 0;
    cycle = 0;
    port_clock = 0;
    switching = 0;
    switch_count = 0;
    self_refresh[0] = 0;
    self_refresh[1] = 0;
    commands_seen = 0;
    release_time = 1.0e9;
    sch_fall_time = 0;
    sch_fall_edges = 0;
    root_edges = 0;
    last_source = -1;
    last_old_edge = 0;
    first_new_edge = 0;
    new_source_seen = 0;
    freq_pending = 0;
    freq_time = 0;
    freq_edges = 0;
    start_rise_time = 0;
    complete_fall_time = 0;
    phy_epoch = 0;
    send_head = 0;
    send_tail = 0;
    next_id = 0;
    accepted = 0;
    completed = 0;
    reset_credit_due = 1;
    sch_reset_edges = 0;
    fab_edges = 0;
    probe_active = 0;
    probe_contended = 0;
    probe_bank = -1;
    probe_latency = -1;
    sync_edges = 0;
    sync_edge_time = 0;
    sync_cycle = 0;
    sync_delay = 0;
    fab_delay = 0;
    edge_fab = 0;
    dispatch_last = 0;
    slot_free = 0;
    ccd_cycles = (timing_reset_value(1'b0, T_CCD_L) + 1) / 2;
    watch_id = -1;
    watch_half0 = -1;
    watch_half1 = -1;
    place_pending = 0;
    place_at = 0;
    phases_counted = 0;
    switch_phase_shortest = 1.0e9;
    steady_phase_shortest = 1.0e9;
    switch_end_time = -1.0e9;
    reset_phase_shortest = 1.0e9;
    reset_window_count = 0;
    latency_worst = 0;
    latency_samples = 0;
    east_delay_latest = 0;
    for (int i = 0; i <= SINK_COUNT; i++) begin
      edge_known[i] = 0;
      shortest_high[i] = 1.0e9;
      shortest_low[i] = 1.0e9;
    end
    fab_req_valid = 0;
    fab_req_data = '0;
    dfi_init_complete = 0;
    dfi_phyupd_req = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    strap_rate_lo = 0;
    rst_fab_n = 1;
    rst_sch_n = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "rate_switch";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/gate";
    end
    trace = 0;
    if ($value$plusargs("trace=%s", trace_file)) begin
      trace = $fopen(trace_file, "w");
      if (trace == 0) begin
        error({"cannot write the trace ", trace_file});
      end
    end
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      error("no SDF given (+sdf=FILE)");
      finish_run();
    end
    $sdf_annotate(sdf_file, dut);
    $display("test %s, SDF %s, %0d clk_sch sinks monitored", test_name, sdf_file, SINK_COUNT);
    $fflush();

    // power-up from an unknown state, both resets together
    #(1.0);
    rst_fab_n = 0;
    rst_sch_n = 0;
    reset_windows[0] = $realtime;
    reset_window_count = 1;
    trace_line("reset_sch 0");
    #(99.0);
    powered = 1;
    release_time = $realtime;
    rst_fab_n = 1;
    rst_sch_n = 1;
    wait_open();
    if (reset_credit_due) begin
      error("port opened without a reset credit");
    end

    if (test_name == "rate_switch") begin
      run_case("rate_switch.txt");
    end else if (test_name == "reset_sch") begin
      run_case("reset_sch.txt");
    end else if (test_name == "counter_clear") begin
      run_case("counter_clear.txt");
    end else if (test_name == "latency") begin
      test_latency();
    end else begin
      error({"unknown test ", test_name});
    end
    drain();
    wait_cycles(20);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    error("watchdog: run did not finish");
    finish_run();
  end

endmodule
