// Replay of a gate-level trace through the reference model (Verilator)
module angora_pcs_gate_check;
  import pcs_pkg::*;
  import pcs_ref_pkg::*;

  pcs_ref_channel channel;
  pcs_ref_scoreboard scoreboard;

  string trace_file;
  int trace;
  int error_count;
  longint cycle;
  longint model_cycle;
  int port_clock;
  int strap;
  bit reset_credit_due;
  logic [15:0] timing_hi [NUM_TIMING];
  logic [15:0] timing_lo [NUM_TIMING];
  int commands;
  int columns;
  int rows;
  int credits;
  int count_reads;

  // event counts, error injection, and PERR_COUNT reads with their dispatch edges
  pcs_ref_count perr_count;
  logic [15:0] illegal_count;
  bit inject_armed;
  logic [ID_W-1:0] perr_read_ids [$];
  longint perr_read_edges [$];

  function automatic void error(string text);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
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

  function automatic void load_timing();
    for (int i = 0; i < NUM_TIMING; i++) begin
      channel.timing[i] = port_clock == 1 ? timing_lo[i] : timing_hi[i];
    end
  endfunction

  // A timing write takes effect some cycles after acceptance, so the active
  // set keeps the looser value until the next rate switch.
  function automatic void write_register(logic [7:0] address, logic [15:0] value, longint at);
    int i;
    if (address == REG_ERR_INJECT) begin
      inject_armed = value[0];
    end else if (address == REG_PERR_COUNT) begin
      perr_count.clear(at);
    end else if (address == REG_ILLEGAL_COUNT) begin
      illegal_count = count_next(illegal_count, 1, 0);
    end else if (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) begin
      i = address - REG_TIMING_HI;
      timing_hi[i] = value;
      if (port_clock == 0 && (i == T_REFIPB ? value > channel.timing[i] : value < channel.timing[i])) begin
        channel.timing[i] = value;
      end
    end else if (address >= REG_TIMING_LO && address < REG_TIMING_LO + NUM_TIMING) begin
      i = address - REG_TIMING_LO;
      timing_lo[i] = value;
      if (port_clock == 1 && (i == T_REFIPB ? value > channel.timing[i] : value < channel.timing[i])) begin
        channel.timing[i] = value;
      end
    end else if (address != REG_RATE_SEL) begin
      error($sformatf("register %02h written, which the replay does not model", address));
    end
  endfunction

  // A configuration or illegal packet in packet order, with its dispatch
  // edge. Reads are checked against the registers that the replay models.
  function automatic void config_packet(logic [1:0] ptype, logic [27:0] addr, logic [ID_W-1:0] id, bit write,
                                        logic [WBUF_W-1:0] wbuf, longint at);
    ref_config_t wanted;
    logic [7:0] address;
    int i;
    address = addr[23:16];
    wanted.id = id;
    wanted.reg_addr = address;
    wanted.write = write;
    wanted.wbuf = wbuf;
    wanted.is_error = ptype == PTYPE_ILLEGAL || addr[27:24] != 4'd0 || !register_exists(address) ||
                      (ptype == PTYPE_CFG_WRITE && !register_writable(address));
    wanted.check_value = 0;
    wanted.value = '0;
    wanted.mask = 16'hFFFF;
    wanted.state_allowed = '0;
    if (wanted.is_error) begin
      illegal_count = count_next(illegal_count, 0, 1);
      scoreboard.accept_config(wanted);
      return;
    end
    if (ptype == PTYPE_CFG_WRITE) begin
      write_register(address, addr[15:0], at);
      return;
    end
    wanted.check_value = 1;
    if (address == REG_ID) begin
      wanted.value = ID_VALUE;
    end else if (address == REG_ILLEGAL_COUNT) begin
      wanted.value = illegal_count;
    end else if (address == REG_ERR_INJECT) begin
      wanted.value = {15'd0, inject_armed};
    end else if (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) begin
      i = address - REG_TIMING_HI;
      wanted.value = timing_hi[i];
    end else if (address >= REG_TIMING_LO && address < REG_TIMING_LO + NUM_TIMING) begin
      i = address - REG_TIMING_LO;
      wanted.value = timing_lo[i];
    end else begin
      wanted.check_value = 0;
    end
    if (address == REG_PERR_COUNT) begin
      perr_read_ids.push_back(id);
      perr_read_edges.push_back(at);
    end
    scoreboard.accept_config(wanted);
  endfunction

  function automatic void row_slot(longint position, dfi_row_t word);
    if (word.op == ROW_ACT) begin
      scoreboard.activate({word.pc, word.bg, word.ba}, word.row, cycle);
    end
    channel.row_command(position, word);
    rows++;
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
    scoreboard.column(pc, word, tag, row, cycle, 0.0, 0);
    columns++;

    // The last half left the flops at the edge of the previous pin edge, so
    // its parity error counts at the flop edge of this one.
    if (tag.half && tag.perr) begin
      perr_count.count(cycle, 1);
    end
  endfunction

  // one busy cycle at the east port, as the RTL bench checks it
  function automatic void east_cycle(dfi_row_t r0, dfi_row_t r1, dfi_col_t c0, dfi_col_t c1, dp_tag_t t0,
                                     dp_tag_t t1);
    bit pair_op;
    commands++;
    pair_op = r0.op == ROW_PREA || r0.op == ROW_SRE || r0.op == ROW_SRX;
    if (pair_op && (r1.op != r0.op || r0.pc != 0 || r1.pc != 1)) begin
      error($sformatf("%s for PC%0d in p0 without the same command for PC1 in p1", row_op_name(r0.op), r0.pc));
    end else if (!pair_op && (r1.op == ROW_PREA || r1.op == ROW_SRE || r1.op == ROW_SRX)) begin
      error($sformatf("%s in p1 without the same command for PC0 in p0", row_op_name(r1.op)));
    end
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
    column_slot(0, c0, t0);
    if (r0.op != ROW_ACT && r1.op != ROW_NOP && r1.op != ROW_ACT && r1.op != ROW_ACT2) begin
      row_slot(2 * cycle + 1, r1);
    end
    column_slot(1, c1, t1);
  endfunction

  function automatic void credit(crd_word_t word);
    credits++;
    if (word.ctype == CTYPE_RESET) begin
      if (!reset_credit_due) begin
        error("reset credit without a clk_sch reset");
      end
      reset_credit_due = 0;
      scoreboard.reset_sch();
      return;
    end
    if (reset_credit_due && !scoreboard.grace) begin
      error("credit after a clk_sch reset ahead of the reset credit");
    end
    if (word.ctype == CTYPE_READBACK && word.reg_addr == REG_PERR_COUNT && perr_read_ids.size() > 0 &&
        perr_read_ids[0] == word.id) begin
      logic [15:0] expected;
      void'(perr_read_ids.pop_front());
      expected = perr_count.value_before(perr_read_edges.pop_front());
      count_reads++;
      if (word.value != expected) begin
        error($sformatf("PERR_COUNT read returns %0d, expected %0d", word.value, expected));
      end
    end
    scoreboard.credit(word);
  endfunction

  // A clk_sch reset restarts at the strap rate, and the PHY re-initializes
  // the stack.
  function automatic void reset_sch(int strap_value);
    strap = strap_value;
    scoreboard.forget_old();
    scoreboard.reset_sch();
    scoreboard.grace = 1;
    reset_credit_due = 1;
    if (port_clock != strap || channel.self_refresh[0] || channel.self_refresh[1]) begin
      channel.stack_reset();
    end else begin
      channel.refresh_restart();
    end
    port_clock = strap;
    perr_count.reset();
    illegal_count = '0;
    inject_armed = 0;
    perr_read_ids.delete();
    perr_read_edges.delete();
    for (int i = 0; i < NUM_TIMING; i++) begin
      timing_hi[i] = timing_reset_value(1'b0, i);
      timing_lo[i] = timing_reset_value(1'b1, i);
    end
    load_timing();
  endfunction

  initial begin
    string kind;
    string line;
    logic [27:0] addr;
    int write;
    int id;
    int qos;
    int wbuf;
    int value;
    int address;
    int ptype;
    longint at;
    logic [DFI_ROW_W-1:0] r0;
    logic [DFI_ROW_W-1:0] r1;
    logic [DFI_COL_W-1:0] c0;
    logic [DFI_COL_W-1:0] c1;
    logic [DP_TAG_W-1:0] t0;
    logic [DP_TAG_W-1:0] t1;
    logic [CRD_W-1:0] word;
    bit ended;
    channel = new();
    scoreboard = new();
    perr_count = new();
    illegal_count = '0;
    inject_armed = 0;
    error_count = 0;
    model_cycle = 0;
    port_clock = 0;
    strap = 0;
    commands = 0;
    columns = 0;
    rows = 0;
    credits = 0;
    count_reads = 0;
    ended = 0;
    reset_credit_due = 0;
    for (int i = 0; i < NUM_TIMING; i++) begin
      timing_hi[i] = timing_reset_value(1'b0, i);
      timing_lo[i] = timing_reset_value(1'b1, i);
    end
    load_timing();
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("no trace given (+trace=FILE)");
      $display("CHECK FAIL");
      $finish;
    end
    trace = $fopen(trace_file, "r");
    if (trace == 0) begin
      $display("cannot read %s", trace_file);
      $display("CHECK FAIL");
      $finish;
    end
    while (!ended && $fgets(line, trace) > 0) begin
      if ($sscanf(line, "%d %s", cycle, kind) != 2) begin
        error({"unreadable trace line: ", line});
        break;
      end
      while (model_cycle < cycle) begin
        model_cycle++;
        channel.advance(2 * model_cycle);
      end
      case (kind)
        "cmd": begin
          if ($sscanf(line, "%d %s %h %h %h %h %h %h", cycle, kind, r0, r1, c0, c1, t0, t1) != 8) begin
            error({"malformed cmd: ", line});
          end
          east_cycle(r0, r1, c0, c1, t0, t1);
        end
        "accept": begin
          if ($sscanf(line, "%d %s %h %d %h %h %h", cycle, kind, addr, write, id, qos, wbuf) != 7) begin
            error({"malformed accept: ", line});
          end
          scoreboard.accept(addr, write[0], id[ID_W-1:0], qos[QOS_W-1:0], wbuf[WBUF_W-1:0], inject_armed, cycle, 0);
          inject_armed = 0;
        end
        "credit": begin
          if ($sscanf(line, "%d %s %h", cycle, kind, word) != 3) begin
            error({"malformed credit: ", line});
          end
          credit(word);
        end
        "config": begin
          if ($sscanf(line, "%d %s %d %h %h %d %h %d", cycle, kind, ptype, addr, id, write, wbuf, at) != 8) begin
            error({"malformed config: ", line});
          end
          config_packet(ptype[1:0], addr, id[ID_W-1:0], write[0], wbuf[WBUF_W-1:0], at);
        end
        "rate": begin
          if ($sscanf(line, "%d %s %d", cycle, kind, value) != 3) begin
            error({"malformed rate: ", line});
          end
          port_clock = value;
          load_timing();
        end
        "reset_sch": begin
          if ($sscanf(line, "%d %s %d", cycle, kind, value) != 3) begin
            error({"malformed reset_sch: ", line});
          end
          reset_sch(value);
        end
        "grace_end": begin
          scoreboard.grace = 0;
        end
        "end": begin
          ended = 1;
        end
        default: begin
          error({"unknown trace line: ", line});
        end
      endcase
      collect();
    end
    $fclose(trace);
    if (!ended) begin
      error("trace ends without its end line, so the run did not finish");
    end
    scoreboard.final_check();
    collect();
    $display("FIGURE commands_compared %0d", commands);
    if (count_reads > 0) begin
      $display("%0d PERR_COUNT reads compared with the count at their dispatch edges", count_reads);
    end
    $display("%0d east cycles with commands (%0d row and %0d column commands), %0d requests accepted, %0d completed, %0d credits",
             commands, rows, columns, scoreboard.accepted, scoreboard.completed, credits);
    if (commands == 0) begin
      error("no command in the trace");
    end
    if (error_count == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("CHECK FAIL");
    end
    $finish;
  end

endmodule
