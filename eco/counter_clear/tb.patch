Counter clear (release 1.1), benches: test=counter_clear as the twelfth run,
test=config with the count writes as clears, and a counter_clear case of the
gate-level bench with its replay.
--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=reset_both",
       "+test=config",
       "+test=order_illegal_parity",
-      "+test=direction_hold"
+      "+test=direction_hold",
+      "+test=counter_clear"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/angora_pcs_gate_check.sv
+++ b/tb/angora_pcs_gate_check.sv
@@ -20,6 +20,14 @@ module angora_pcs_gate_check;
   int columns;
   int rows;
   int credits;
+  int count_reads;
+
+  // event counts, error injection, and PERR_COUNT reads with their dispatch edges
+  pcs_ref_count perr_count;
+  logic [15:0] illegal_count;
+  bit inject_armed;
+  logic [ID_W-1:0] perr_read_ids [$];
+  longint perr_read_edges [$];
 
   function automatic void error(string text);
     error_count++;
@@ -45,9 +53,15 @@ module angora_pcs_gate_check;
 
   // A timing write takes effect some cycles after acceptance, so the active
   // set keeps the looser value until the next rate switch.
-  function automatic void write_register(logic [7:0] address, logic [15:0] value);
+  function automatic void write_register(logic [7:0] address, logic [15:0] value, longint at);
     int i;
-    if (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) begin
+    if (address == REG_ERR_INJECT) begin
+      inject_armed = value[0];
+    end else if (address == REG_PERR_COUNT) begin
+      perr_count.clear(at);
+    end else if (address == REG_ILLEGAL_COUNT) begin
+      illegal_count = count_next(illegal_count, 1, 0);
+    end else if (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) begin
       i = address - REG_TIMING_HI;
       timing_hi[i] = value;
       if (port_clock == 0 && (i == T_REFIPB ? value > channel.timing[i] : value < channel.timing[i])) begin
@@ -64,6 +78,56 @@ module angora_pcs_gate_check;
     end
   endfunction
 
+  // A configuration or illegal packet in packet order, with its dispatch
+  // edge. Reads are checked against the registers that the replay models.
+  function automatic void config_packet(logic [1:0] ptype, logic [27:0] addr, logic [ID_W-1:0] id, bit write,
+                                        logic [WBUF_W-1:0] wbuf, longint at);
+    ref_config_t wanted;
+    logic [7:0] address;
+    int i;
+    address = addr[23:16];
+    wanted.id = id;
+    wanted.reg_addr = address;
+    wanted.write = write;
+    wanted.wbuf = wbuf;
+    wanted.is_error = ptype == PTYPE_ILLEGAL || addr[27:24] != 4'd0 || !register_exists(address) ||
+                      (ptype == PTYPE_CFG_WRITE && !register_writable(address));
+    wanted.check_value = 0;
+    wanted.value = '0;
+    wanted.mask = 16'hFFFF;
+    wanted.state_allowed = '0;
+    if (wanted.is_error) begin
+      illegal_count = count_next(illegal_count, 0, 1);
+      scoreboard.accept_config(wanted);
+      return;
+    end
+    if (ptype == PTYPE_CFG_WRITE) begin
+      write_register(address, addr[15:0], at);
+      return;
+    end
+    wanted.check_value = 1;
+    if (address == REG_ID) begin
+      wanted.value = ID_VALUE;
+    end else if (address == REG_ILLEGAL_COUNT) begin
+      wanted.value = illegal_count;
+    end else if (address == REG_ERR_INJECT) begin
+      wanted.value = {15'd0, inject_armed};
+    end else if (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) begin
+      i = address - REG_TIMING_HI;
+      wanted.value = timing_hi[i];
+    end else if (address >= REG_TIMING_LO && address < REG_TIMING_LO + NUM_TIMING) begin
+      i = address - REG_TIMING_LO;
+      wanted.value = timing_lo[i];
+    end else begin
+      wanted.check_value = 0;
+    end
+    if (address == REG_PERR_COUNT) begin
+      perr_read_ids.push_back(id);
+      perr_read_edges.push_back(at);
+    end
+    scoreboard.accept_config(wanted);
+  endfunction
+
   function automatic void row_slot(longint position, dfi_row_t word);
     if (word.op == ROW_ACT) begin
       scoreboard.activate({word.pc, word.bg, word.ba}, word.row, cycle);
@@ -87,6 +151,12 @@ module angora_pcs_gate_check;
     row = channel.column_command(2 * cycle + pc, pc, word);
     scoreboard.column(pc, word, tag, row, cycle, 0.0, 0);
     columns++;
+
+    // The last half left the flops at the edge of the previous pin edge, so
+    // its parity error counts at the flop edge of this one.
+    if (tag.half && tag.perr) begin
+      perr_count.count(cycle, 1);
+    end
   endfunction
 
   // one busy cycle at the east port, as the RTL bench checks it
@@ -135,6 +205,16 @@ module angora_pcs_gate_check;
     if (reset_credit_due && !scoreboard.grace) begin
       error("credit after a clk_sch reset ahead of the reset credit");
     end
+    if (word.ctype == CTYPE_READBACK && word.reg_addr == REG_PERR_COUNT && perr_read_ids.size() > 0 &&
+        perr_read_ids[0] == word.id) begin
+      logic [15:0] expected;
+      void'(perr_read_ids.pop_front());
+      expected = perr_count.value_before(perr_read_edges.pop_front());
+      count_reads++;
+      if (word.value != expected) begin
+        error($sformatf("PERR_COUNT read returns %0d, expected %0d", word.value, expected));
+      end
+    end
     scoreboard.credit(word);
   endfunction
 
@@ -152,6 +232,11 @@ module angora_pcs_gate_check;
       channel.refresh_restart();
     end
     port_clock = strap;
+    perr_count.reset();
+    illegal_count = '0;
+    inject_armed = 0;
+    perr_read_ids.delete();
+    perr_read_edges.delete();
     for (int i = 0; i < NUM_TIMING; i++) begin
       timing_hi[i] = timing_reset_value(1'b0, i);
       timing_lo[i] = timing_reset_value(1'b1, i);
@@ -169,6 +254,8 @@ module angora_pcs_gate_check;
     int wbuf;
     int value;
     int address;
+    int ptype;
+    longint at;
     logic [DFI_ROW_W-1:0] r0;
     logic [DFI_ROW_W-1:0] r1;
     logic [DFI_COL_W-1:0] c0;
@@ -179,6 +266,9 @@ module angora_pcs_gate_check;
     bit ended;
     channel = new();
     scoreboard = new();
+    perr_count = new();
+    illegal_count = '0;
+    inject_armed = 0;
     error_count = 0;
     model_cycle = 0;
     port_clock = 0;
@@ -187,6 +277,7 @@ module angora_pcs_gate_check;
     columns = 0;
     rows = 0;
     credits = 0;
+    count_reads = 0;
     ended = 0;
     reset_credit_due = 0;
     for (int i = 0; i < NUM_TIMING; i++) begin
@@ -225,7 +316,8 @@ module angora_pcs_gate_check;
           if ($sscanf(line, "%d %s %h %d %h %h %h", cycle, kind, addr, write, id, qos, wbuf) != 7) begin
             error({"malformed accept: ", line});
           end
-          scoreboard.accept(addr, write[0], id[ID_W-1:0], qos[QOS_W-1:0], wbuf[WBUF_W-1:0], 0, cycle, 0);
+          scoreboard.accept(addr, write[0], id[ID_W-1:0], qos[QOS_W-1:0], wbuf[WBUF_W-1:0], inject_armed, cycle, 0);
+          inject_armed = 0;
         end
         "credit": begin
           if ($sscanf(line, "%d %s %h", cycle, kind, word) != 3) begin
@@ -234,10 +326,10 @@ module angora_pcs_gate_check;
           credit(word);
         end
         "config": begin
-          if ($sscanf(line, "%d %s %h %h", cycle, kind, address, value) != 4) begin
+          if ($sscanf(line, "%d %s %d %h %h %d %h %d", cycle, kind, ptype, addr, id, write, wbuf, at) != 8) begin
             error({"malformed config: ", line});
           end
-          write_register(address[7:0], value[15:0]);
+          config_packet(ptype[1:0], addr, id[ID_W-1:0], write[0], wbuf[WBUF_W-1:0], at);
         end
         "rate": begin
           if ($sscanf(line, "%d %s %d", cycle, kind, value) != 3) begin
@@ -271,6 +363,9 @@ module angora_pcs_gate_check;
     scoreboard.final_check();
     collect();
     $display("FIGURE commands_compared %0d", commands);
+    if (count_reads > 0) begin
+      $display("%0d PERR_COUNT reads compared with the count at their dispatch edges", count_reads);
+    end
     $display("%0d east cycles with commands (%0d row and %0d column commands), %0d requests accepted, %0d completed, %0d credits",
              commands, rows, columns, scoreboard.accepted, scoreboard.completed, credits);
     if (commands == 0) begin
--- a/tb/angora_pcs_gate_tb.sv
+++ b/tb/angora_pcs_gate_tb.sv
@@ -33,6 +33,7 @@ module angora_pcs_gate_tb;
   logic clk_scan;
   realtime fab_stretch;
   realtime edge_a;
+  realtime edge_fab;
 
   // ports
   logic fab_req_valid;
@@ -146,6 +147,23 @@ module angora_pcs_gate_tb;
   longint sync_edges;
   realtime sync_edge_time;
 
+  // Dispatch edges, counted as cycle counts the pin edges: the S1 edge that
+  // follows pin edge k is edge k of the flops, and a command launched there
+  // is captured at pin edge k + 1.
+  longint sync_cycle;
+  realtime sync_delay;
+  realtime fab_delay;
+  longint dispatch_last;
+  longint slot_free;
+
+  // a packet placed at the edge that counts a parity error
+  int ccd_cycles;
+  int watch_id;
+  longint watch_half0;
+  longint watch_half1;
+  bit place_pending;
+  longint place_at;
+
   // phases: index SINK_COUNT is the switch output
   realtime edge_time [SINK_COUNT + 1];
   bit edge_known [SINK_COUNT + 1];
@@ -208,6 +226,7 @@ module angora_pcs_gate_tb;
       begin
         #(0.293);
         forever begin
+          edge_fab = $realtime;
           clk_fab = 1;
           #(period_fab / 2);
           clk_fab = 0;
@@ -313,6 +332,8 @@ module angora_pcs_gate_tb;
   always @(posedge pointer_sync_clock) begin
     sync_edges++;
     sync_edge_time = $realtime;
+    sync_cycle = cycle;
+    sync_delay = $realtime - edge_a;
   end
 
   // trace for the reference model
@@ -333,6 +354,17 @@ module angora_pcs_gate_tb;
            dfi_col_p1[10:9] == 2'd0 && !dp_tag_p0[24] && !dp_tag_p1[24];
   endfunction
 
+  function automatic void watch_halves(dp_tag_t tag);
+    if (tag.valid && tag.id == watch_id[ID_W-1:0]) begin
+      if (!tag.half && watch_half0 < 0) begin
+        watch_half0 = cycle;
+      end
+      if (tag.half && watch_half1 < 0) begin
+        watch_half1 = cycle;
+      end
+    end
+  endfunction
+
   // PHY capture at the PLL edge on the east pins
   function automatic void east_capture(int source);
     dfi_row_t r0;
@@ -363,6 +395,8 @@ module angora_pcs_gate_tb;
       return;
     end
     commands_seen++;
+    watch_halves(dp_tag_p0);
+    watch_halves(dp_tag_p1);
 
     // Latency probe. The pin edge that captures a command comes before the
     // S1 clock edge of the same cycle, so the count stops at the edge that
@@ -507,6 +541,7 @@ module angora_pcs_gate_tb;
     bit ready;
     bit valid;
     crd_word_t word;
+    fab_delay = $realtime - edge_fab;
     ready = fab_req_ready;
     valid = fab_req_valid;
     word = fab_crd_data;
@@ -557,6 +592,7 @@ module angora_pcs_gate_tb;
     end
     if (packet.ptype == PTYPE_REQUEST) begin
       accepted++;
+      void'(dispatch_edge(packet.ptype));
       trace_line($sformatf("accept %07h %0d %03h %0h %02h", packet.addr, packet.write, packet.id, packet.qos,
                            packet.wbuf));
       if (probe_bank >= 0 && int'({packet.addr[0], packet.addr[2:1], packet.addr[4:3]}) == probe_bank) begin
@@ -566,10 +602,105 @@ module angora_pcs_gate_tb;
         probe_phase = $realtime - sync_edge_time;
       end
     end else begin
-      trace_line($sformatf("config %02h %04h", packet.addr[23:16], packet.addr[15:0]));
+      trace_line($sformatf("config %0d %07h %03h %0d %02h %0d", packet.ptype, packet.addr, packet.id, packet.write,
+                           packet.wbuf, dispatch_edge(packet.ptype)));
     end
   endfunction
 
+  // Dispatch edge of an accepted packet in an idle FIFO: S1, S2 and D take
+  // the three flop edges after the accepting edge, a packet waits one edge
+  // behind the one ahead, and a read-back or error credit waits for the
+  // slot, which takes one on every second edge at most. The bench does not
+  // know which writes are illegal, so it leaves out their error credits.
+  function automatic longint dispatch_edge(logic [1:0] ptype);
+    longint at;
+    bit slot;
+    slot = ptype == PTYPE_CFG_READ || ptype == PTYPE_ILLEGAL;
+    at = sync_cycle + 3;
+    if (at <= dispatch_last) begin
+      at = dispatch_last + 1;
+    end
+    if (slot && at < slot_free) begin
+      at = slot_free;
+    end
+    dispatch_last = at;
+    if (slot) begin
+      slot_free = at + 2;
+    end
+    return at;
+  endfunction
+
+  // Waits for the first half of the last request and sets the dispatch edge
+  // of the next packet: offset edges after the one that counts the parity
+  // error of that request's last half.
+  task automatic parity_edge(int offset);
+    longint start;
+    start = cycle;
+    while (watch_half0 < 0) begin
+      @(posedge clk_fab);
+      give_up(cycle > start + 2000, "the first half of the request with a parity error");
+    end
+    place_at = watch_half0 + ccd_cycles + offset;
+    place_pending = 1;
+  endtask
+
+  // Sends one packet into the idle FIFO so that it is taken half a clk_sch
+  // cycle after the S1 edge three before its dispatch edge.
+  task automatic send_placed(logic [1:0] ptype, logic [27:0] addr);
+    realtime desired;
+    realtime next_edge;
+    longint start;
+    start = cycle;
+    place_pending = 0;
+    while (send_head != send_tail) begin
+      @(posedge clk_fab);
+      give_up(cycle > start + 2000, "the port to take the packets ahead of a placed one");
+    end
+    forever begin
+      @(posedge clk_fab);
+      desired = edge_a + (place_at - 3 - cycle + 0.5) * period_a + sync_delay - fab_delay;
+      next_edge = $realtime + period_fab;
+      if (desired < next_edge) begin
+        error($sformatf("dispatch edge %0d is too close to place a packet for it", place_at));
+        return;
+      end
+      if (desired - next_edge < period_fab) begin
+        fab_stretch = desired - next_edge;
+        push_packet(ptype, addr, 1'b0, 4'h0);
+        break;
+      end
+    end
+    while (send_head != send_tail) begin
+      @(posedge clk_fab);
+      give_up(cycle > start + 2000, "the port to take a placed packet");
+    end
+    if (dispatch_last != place_at) begin
+      error($sformatf("packet placed for dispatch edge %0d is expected at %0d", place_at, dispatch_last));
+    end
+    while (watch_half1 < 0) begin
+      @(posedge clk_fab);
+      give_up(cycle > start + 2000, "the last half of the request with a parity error");
+    end
+    $display("packet placed at edge %0d, %0d after the edge that counts the parity error", place_at,
+             place_at - watch_half1);
+    if (watch_half1 != watch_half0 + ccd_cycles) begin
+      error($sformatf("last half at cycle %0d, %0d cycles after the first, %0d planned", watch_half1,
+                      watch_half1 - watch_half0, ccd_cycles));
+    end
+  endtask
+
+  // a configuration or illegal packet, placed when a parity_edge step asked for it
+  task automatic push_config(logic [1:0] ptype, logic [27:0] addr);
+    if (ptype == PTYPE_CFG_WRITE && addr[23:16] == REG_TIMING_HI + T_CCD_L) begin
+      ccd_cycles = (addr[15:0] + 1) / 2;
+    end
+    if (place_pending) begin
+      send_placed(ptype, addr);
+    end else begin
+      push_packet(ptype, addr, 1'b0, 4'h0);
+    end
+  endtask
+
   function automatic void push_packet(logic [1:0] ptype, logic [27:0] addr, logic write, logic [3:0] qos);
     req_pkt_t packet;
     packet.ptype = ptype;
@@ -713,13 +844,24 @@ module angora_pcs_gate_tb;
           error($sformatf("%s: malformed req", name));
           finish_run();
         end
+        watch_id = next_id;
+        watch_half0 = -1;
+        watch_half1 = -1;
         push_packet(PTYPE_REQUEST, make_addr(bank, row[ROW_W-1:0], pair[PAIR_W-1:0]), write[0], qos[3:0]);
       end else if (step == "rate") begin
         void'($fscanf(file, "%d", value));
-        push_packet(PTYPE_CFG_WRITE, {4'h0, REG_RATE_SEL, 16'(value)}, 1'b0, 4'h0);
-      end else if (step == "timing") begin
+        push_config(PTYPE_CFG_WRITE, {4'h0, REG_RATE_SEL, 16'(value)});
+      end else if (step == "timing" || step == "write") begin
         void'($fscanf(file, "%h %h", address, value));
-        push_packet(PTYPE_CFG_WRITE, {4'h0, address[7:0], value[15:0]}, 1'b0, 4'h0);
+        push_config(PTYPE_CFG_WRITE, {4'h0, address[7:0], value[15:0]});
+      end else if (step == "read") begin
+        void'($fscanf(file, "%h", address));
+        push_config(PTYPE_CFG_READ, {4'h0, address[7:0], 16'h0000});
+      end else if (step == "illegal") begin
+        push_config(PTYPE_ILLEGAL, 28'h0000000);
+      end else if (step == "parity_edge") begin
+        void'($fscanf(file, "%d", value));
+        parity_edge(value);
       end else if (step == "wait_switch") begin
         void'($fscanf(file, "%d", value));
         wait_switches(value);
@@ -921,6 +1063,18 @@ module angora_pcs_gate_tb;
     probe_latency = -1;
     sync_edges = 0;
     sync_edge_time = 0;
+    sync_cycle = 0;
+    sync_delay = 0;
+    fab_delay = 0;
+    edge_fab = 0;
+    dispatch_last = 0;
+    slot_free = 0;
+    ccd_cycles = (timing_reset_value(1'b0, T_CCD_L) + 1) / 2;
+    watch_id = -1;
+    watch_half0 = -1;
+    watch_half1 = -1;
+    place_pending = 0;
+    place_at = 0;
     phases_counted = 0;
     switch_phase_shortest = 1.0e9;
     steady_phase_shortest = 1.0e9;
@@ -987,6 +1141,8 @@ module angora_pcs_gate_tb;
       run_case("rate_switch.txt");
     end else if (test_name == "reset_sch") begin
       run_case("reset_sch.txt");
+    end else if (test_name == "counter_clear") begin
+      run_case("counter_clear.txt");
     end else if (test_name == "latency") begin
       test_latency();
     end else begin
--- a/tb/angora_pcs_tb.sv
+++ b/tb/angora_pcs_tb.sv
@@ -16,6 +16,7 @@ module angora_pcs_tb;
   localparam int PATTERN_READ15 = 3;
   localparam int PATTERN_SAME = 4;
   localparam int PATTERN_TWO_BANKS = 5;
+  localparam int PATTERN_COUNTS = 6;
 
   // minimum reset lengths of the specification
   localparam realtime RESET_FAB_MIN_NS = 20.0;
@@ -46,6 +47,15 @@ module angora_pcs_tb;
     int open_expected;
   } send_item_t;
 
+  // a PERR_COUNT read, checked when its credit arrives: against the count
+  // model at its dispatch edge, or within low and high when at is negative
+  typedef struct {
+    logic [ID_W-1:0] id;
+    longint at;
+    int low;
+    int high;
+  } count_read_t;
+
   // one data beat of a column command, due at the data path
   typedef struct {
     realtime due;
@@ -142,6 +152,18 @@ module angora_pcs_tb;
   logic [15:0] timing_lo [NUM_TIMING];
   int injected;
 
+  // PERR_COUNT by clk_sch edge, and the dispatch edges that the bench
+  // expects in an idle FIFO
+  pcs_ref_count perr_count;
+  bit perr_by_edge;
+  count_read_t count_reads [$];
+  longint perr_seen;
+  longint perr_seen_at_clear;
+  int injected_at_clear;
+  bit perr_range;
+  longint dispatch_last;
+  longint slot_free;
+
   int error_count;
   int error_limit;
   bit finished;
@@ -181,6 +203,8 @@ module angora_pcs_tb;
   logic [27:0] same_addresses [4];
   bit inject_next;
   int illegal_sent;
+  int counter_percent;
+  bit counter_inject;
   bit reset_credit_due;
   bit fab_epoch_old;
   bit port_reopened;
@@ -222,6 +246,7 @@ module angora_pcs_tb;
   int group_back_to_back [NUM_PC * NUM_BG];
   longint last_read [NUM_PC];
   longint half0_cycle [4096];
+  longint half1_cycle [4096];
   int pattern_pc;
   int two_banks [2];
   int precharge_bank;
@@ -499,6 +524,14 @@ module angora_pcs_tb;
     end
     if (!tag.half) begin
       half0_cycle[tag.id] = cycle;
+    end else begin
+      half1_cycle[tag.id] = cycle;
+    end
+
+    // PERR_COUNT takes a parity error at the edge after the last half
+    if (tag.half && tag.perr) begin
+      perr_seen++;
+      perr_count.count(cycle + 1, 1);
     end
     if (chain_active && pc == chain_pc) begin
       chain_column(tag, word);
@@ -936,16 +969,6 @@ module angora_pcs_tb;
     inject_next = 0;
   endfunction
 
-  function automatic bit register_exists(logic [7:0] address);
-    return address <= REG_DATA_DRAIN || (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) ||
-           (address >= REG_TIMING_LO && address < REG_TIMING_LO + NUM_TIMING);
-  endfunction
-
-  function automatic bit register_writable(logic [7:0] address);
-    return register_exists(address) && address != REG_ID && address != REG_STATUS && address != REG_PERR_COUNT &&
-           address != REG_ILLEGAL_COUNT;
-  endfunction
-
   // front end: IDs and packets
   function automatic bit id_free(int id);
     return id_holds[id] == 0 && id_beats[id] == 0;
@@ -1038,6 +1061,13 @@ module angora_pcs_tb;
     int bank;
     logic [ROW_W-1:0] row;
     logic [PAIR_W-1:0] pair;
+    if (counter_percent > 0 && $urandom_range(99) < counter_percent) begin
+      if (counter_inject && $urandom_range(1) == 0) begin
+        push_write_reg(REG_ERR_INJECT, 16'd1);
+      end else begin
+        push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+      end
+    end
     case (pattern)
       PATTERN_STREAM: begin
         bank = int'(stream_index % 32);
@@ -1066,6 +1096,14 @@ module angora_pcs_tb;
       PATTERN_SAME: begin
         push_request(same_addresses[$urandom_range(3)], $urandom_range(1), $urandom_range(15));
       end
+      PATTERN_COUNTS: begin
+        bank = int'(stream_index % 32);
+        pair = (stream_index / 32) % 16;
+        push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+        push_write_reg(REG_ERR_INJECT, 16'd1);
+        push_request(make_addr(bank, stream_row, pair), 0, 4'h2);
+        stream_index++;
+      end
       default: begin
       end
     endcase
@@ -1108,10 +1146,35 @@ module angora_pcs_tb;
     end
   endfunction
 
+  // Dispatch edge of an accepted packet, in the count of cycle. S1 and S2
+  // take the two clk_sch edges after the accepting clk_fab edge and D the
+  // third, a packet waits one edge behind the one ahead of it, and a
+  // read-back or error credit waits for the slot, which takes one on every
+  // second edge at most. Full banks and rate sequences are not modelled, so
+  // the edge is exact only where neither holds the FIFO head.
+  function automatic longint dispatch_edge(int kind);
+    longint at;
+    bit slot;
+    slot = kind == KIND_READ_REG || kind == KIND_ILLEGAL;
+    at = cycle + 3;
+    if (at <= dispatch_last) begin
+      at = dispatch_last + 1;
+    end
+    if (slot && at < slot_free) begin
+      at = slot_free;
+    end
+    dispatch_last = at;
+    if (slot) begin
+      slot_free = at + 2;
+    end
+    return at;
+  endfunction
+
   // a packet taken by the port
   function automatic void accepted(send_item_t item);
     logic [7:0] address;
     bit dropped;
+    longint at;
     ref_config_t wanted;
     address = item.packet.addr[23:16];
     dropped = !rst_sch_n || !rst_fab_n;
@@ -1134,6 +1197,7 @@ module angora_pcs_tb;
     wanted.mask = 16'hFFFF;
     wanted.state_allowed = '0;
     accepted_total++;
+    at = dispatch_edge(item.kind);
     case (item.kind)
       KIND_REQUEST: begin
         scoreboard.accept(item.packet.addr, item.packet.write, item.packet.id, item.packet.qos, item.packet.wbuf,
@@ -1146,6 +1210,11 @@ module angora_pcs_tb;
       end
       KIND_WRITE_REG: begin
         release_id(item.packet.id);
+        if (address == REG_PERR_COUNT) begin
+          perr_count.clear(at);
+          perr_seen_at_clear = perr_seen;
+          injected_at_clear = injected;
+        end
         write_register(address, item.packet.addr[15:0]);
       end
       KIND_READ_REG: begin
@@ -1154,6 +1223,15 @@ module angora_pcs_tb;
         if (address == REG_STATUS) begin
           expect_status(item, wanted);
         end
+        if (address == REG_PERR_COUNT && perr_by_edge) begin
+          count_read_t read;
+          wanted.check_value = 0;
+          read.id = item.packet.id;
+          read.at = perr_range ? -1 : at;
+          read.low = injected - injected_at_clear;
+          read.high = int'(perr_seen - perr_seen_at_clear);
+          count_reads.push_back(read);
+        end
         scoreboard.accept_config(wanted);
       end
       default: begin
@@ -1163,7 +1241,7 @@ module angora_pcs_tb;
         end
         scoreboard.accept_config(wanted);
         illegal_sent++;
-        shadow[REG_ILLEGAL_COUNT] = illegal_sent > 65535 ? 16'hFFFF : 16'(illegal_sent);
+        shadow[REG_ILLEGAL_COUNT] = count_next(shadow[REG_ILLEGAL_COUNT], 0, 1);
       end
     endcase
   endfunction
@@ -1192,6 +1270,10 @@ module angora_pcs_tb;
         value = value & 16'h000F;
         value = value == 0 ? 16'd1 : value > 8 ? 16'd8 : value;
       end
+      REG_PERR_COUNT, REG_ILLEGAL_COUNT: begin
+        value = count_next(shadow[address], 1, 0);
+        shadow_known[address] = 1;
+      end
       default: begin
       end
     endcase
@@ -1222,6 +1304,24 @@ module angora_pcs_tb;
     end
   endfunction
 
+  function automatic void check_count_read(count_read_t read, logic [15:0] value);
+    logic [15:0] expected;
+    if (read.at >= 0) begin
+      expected = perr_count.value_before(read.at);
+      note($sformatf("PERR_COUNT read at edge %0d: %0d, expected %0d", read.at, value, expected));
+      if (value != expected) begin
+        error($sformatf("PERR_COUNT read at edge %0d returns %0d, expected %0d", read.at, value, expected));
+      end
+    end else begin
+      $display("PERR_COUNT after a clear in traffic: %0d, %0d to %0d parity errors since the clear", value,
+               read.low, read.high);
+      if (int'(value) < read.low || int'(value) > read.high) begin
+        error($sformatf("PERR_COUNT read returns %0d, expected %0d to %0d parity errors since the clear", value,
+                        read.low, read.high));
+      end
+    end
+  endfunction
+
   // credit port
   function automatic void take_credit(crd_word_t word);
     note($sformatf("credit type %0d ID %0h value %04h register %02h", word.ctype, word.id, word.value,
@@ -1244,6 +1344,10 @@ module angora_pcs_tb;
       error("credit after a clk_sch reset ahead of the reset credit");
     end
     scoreboard.last_readback.reg_addr = 8'hFF;
+    if (word.ctype == CTYPE_READBACK && word.reg_addr == REG_PERR_COUNT && count_reads.size() > 0 &&
+        count_reads[0].id == word.id) begin
+      check_count_read(count_reads.pop_front(), word.value);
+    end
     scoreboard.credit(word);
     if (word.ctype == CTYPE_READBACK && scoreboard.last_readback.reg_addr == REG_STATUS && !epoch_known) begin
       epoch_known = 1;
@@ -1443,6 +1547,15 @@ module angora_pcs_tb;
     note("rst_fab_n falls");
     fab_reset_edges = 0;
 
+    // An illegal packet may have been dropped in the FIFO, so the count is
+    // known again only after a clear.
+    foreach (scoreboard.configs[i]) begin
+      if (scoreboard.configs[i].is_error) begin
+        shadow_known[REG_ILLEGAL_COUNT] = 0;
+      end
+    end
+    count_reads.delete();
+
     // The epoch changes only when no old-epoch entry is left, which the bench
     // knows once the link has reopened since the previous clk_fab reset.
     if (!rst_sch_n) begin
@@ -1489,6 +1602,10 @@ module angora_pcs_tb;
     frequency_pending = 0;
     ack_fall_deadline = 0;
     shadow_reset();
+    perr_count.reset();
+    count_reads.delete();
+    perr_seen_at_clear = perr_seen;
+    injected_at_clear = 0;
     // The PHY re-initializes the stack, so the model forgets it when the rate
     // or self-refresh left it in a state that the reset cannot account for.
     if (port_clock != strap_rate_lo || channel.self_refresh[0] || channel.self_refresh[1]) begin
@@ -2557,8 +2674,6 @@ module angora_pcs_tb;
     push_write_reg(8'hFF, 16'h0001);
     push_write_reg(REG_ID, 16'h0000);
     push_write_reg(REG_STATUS, 16'h0001);
-    push_write_reg(REG_PERR_COUNT, 16'h0000);
-    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
     push_config(KIND_ILLEGAL, PTYPE_CFG_READ, {4'h1, REG_ID, 16'h0});
     push_config(KIND_ILLEGAL, PTYPE_CFG_WRITE, {4'h8, REG_QOS_URGENT, 16'h3});
     push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0000000);
@@ -2567,6 +2682,13 @@ module angora_pcs_tb;
     push_read_reg(REG_QOS_URGENT);
     drain(4000);
 
+    // a write to an event count clears it, whatever the data
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h1234);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_write_reg(REG_PERR_COUNT, 16'hFFFF);
+    push_read_reg(REG_PERR_COUNT);
+    drain(4000);
+
     // traffic on the changed 800 MHz set, then on the changed 600 MHz set
     pattern = PATTERN_RANDOM;
     write_percent = 50;
@@ -3491,6 +3613,370 @@ module angora_pcs_tb;
     config_write(REG_TIMING_HI + T_REFIPB, timing_reset_value(1'b0, T_REFIPB));
   endtask
 
+  // counter clear: writes to PERR_COUNT and ILLEGAL_COUNT
+
+  function automatic void push_injected(int bank, logic [ROW_W-1:0] row, logic [PAIR_W-1:0] pair, logic write);
+    push_write_reg(REG_ERR_INJECT, 16'd1);
+    push_request(make_addr(bank, row, pair), write, 4'h2);
+  endfunction
+
+  // Sends one packet into an idle FIFO so that dispatch executes it at the
+  // given edge. Its accepting clk_fab edge is moved to the middle of the
+  // clk_sch cycle three edges before, away from both clock edges.
+  task automatic send_for_dispatch(send_item_t item, longint at);
+    realtime target;
+    realtime next_edge;
+    if (send_queue.size() != 0) begin
+      error("bench: a placed packet needs an empty send queue");
+      return;
+    end
+    forever begin
+      @(posedge clk_fab);
+      target = edge_a + (at - 3 - cycle + 0.5) * period_a;
+      next_edge = $realtime + period_fab;
+      if (target < next_edge) begin
+        error($sformatf("bench: dispatch edge %0d is too close to place a packet for it", at));
+        return;
+      end
+      if (target - next_edge < period_fab) begin
+        fab_stretch = target - next_edge;
+        send_queue.push_back(item);
+        break;
+      end
+    end
+    wait_sent(100);
+    if (dispatch_last != at) begin
+      error($sformatf("bench: packet placed for dispatch edge %0d is expected at %0d", at, dispatch_last));
+    end
+  endtask
+
+  // A clearing write or a read of PERR_COUNT placed offset edges after the
+  // edge that counts the parity errors of one request, or of two requests in
+  // different pseudo-channels whose last halves leave together after a PHY
+  // update. An older parity error is counted first, so that a clear always
+  // has something to remove. The offset reached is measured from the edge
+  // that the last halves seen at the port give.
+  task automatic parity_edge_trial(int errors, bit clear, int offset, int trial, output int reached,
+                                   output bit together);
+    int banks [2] = '{5, 26};
+    logic [ID_W-1:0] ids [2];
+    logic [ROW_W-1:0] row;
+    longint half0;
+    longint counted;
+    longint placed;
+    longint start;
+    int ccd;
+    send_item_t item;
+    row = 19'h00500 + 19'(trial);
+    ccd = (timing_hi[T_CCD_L] + 1) / 2;
+    pattern = PATTERN_NONE;
+    drain(4000);
+    push_injected(banks[0], row, 4'h0, 0);
+    if (errors == 2) begin
+      push_request(make_addr(banks[1], row, 4'h0), 0, 4'h2);
+    end
+    drain(4000);
+
+    if (errors == 2) begin
+      phy_update_begin();
+    end
+    for (int k = 0; k < errors; k++) begin
+      push_injected(banks[k], row, 4'h1, k);
+      ids[k] = send_queue[send_queue.size() - 1].packet.id;
+      half0_cycle[ids[k]] = -1;
+      half1_cycle[ids[k]] = -1;
+    end
+    if (errors == 2) begin
+      wait_sent(2000);
+      wait_cycles(8);
+      dfi_phyupd_req = 0;
+    end
+    start = cycle;
+    while (half0_cycle[ids[0]] < 0) begin
+      @(posedge clk_fab);
+      give_up(start + 2000, "the first half of a request with a parity error");
+    end
+    half0 = half0_cycle[ids[0]];
+    together = errors == 1 || half0_cycle[ids[1]] == half0;
+    if (!together) begin
+      note($sformatf("the two requests with parity errors issue their first halves at cycles %0d and %0d",
+                     half0, half0_cycle[ids[1]]));
+    end
+
+    if (clear) begin
+      push_write_reg(REG_PERR_COUNT, 16'($urandom_range(65535)));
+    end else begin
+      push_read_reg(REG_PERR_COUNT);
+    end
+    item = send_queue.pop_back();
+    placed = half0 + ccd + 1 + offset;
+    send_for_dispatch(item, placed);
+    push_read_reg(REG_PERR_COUNT);
+    drain(4000);
+
+    counted = half1_cycle[ids[0]] + 1;
+    if (errors == 2 && half1_cycle[ids[1]] != half1_cycle[ids[0]]) begin
+      together = 0;
+    end
+    reached = int'(placed - counted);
+    wait_cycles(8);
+    push_read_reg(REG_PERR_COUNT);
+    drain(4000);
+  endtask
+
+  // Each set of trials must reach the edge before, the same edge and the
+  // edge after the parity errors. A trial whose two requests do not leave
+  // together, which a refresh of one bank can cause, is run again.
+  task automatic parity_edge_trials(int errors, bit clear, int first, int last);
+    bit seen [int];
+    string reached_list;
+    string what;
+    string plural;
+    int reached;
+    bit together;
+    reached_list = "";
+    what = clear ? "clear" : "read";
+    plural = errors == 2 ? "s" : "";
+    for (int offset = first; offset <= last; offset++) begin
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        parity_edge_trial(errors, clear, offset, 16 * errors + 8 * clear + 4 * attempt + offset - first, reached,
+                          together);
+        if (together) begin
+          break;
+        end
+      end
+      if (!together) begin
+        error($sformatf("the two parity errors of the %s at offset %0d were never counted at one edge", what, offset));
+        continue;
+      end
+      seen[reached] = 1;
+      reached_list = {reached_list, $sformatf(" %0d", reached)};
+    end
+    $display("%s at the edge of %0d parity error%s: offsets%s reached", what, errors, plural, reached_list);
+    for (int offset = -1; offset <= 1; offset++) begin
+      if (!seen.exists(offset)) begin
+        error($sformatf("no %s at offset %0d from %0d parity error%s", what, offset, errors, plural));
+      end
+    end
+  endtask
+
+  // Stops injection and waits until no injected request is queued or in
+  // flight. A request that a clk_fab reset drops would leave the injection
+  // armed in the block, which the bench could not follow.
+  task automatic wait_injections_done();
+    longint start;
+    bit pending;
+    counter_inject = 0;
+    start = cycle;
+    do begin
+      @(posedge clk_fab);
+      give_up(start + 4000, "injected requests to finish");
+      pending = 0;
+      foreach (send_queue[i]) begin
+        if (send_queue[i].kind == KIND_WRITE_REG && send_queue[i].packet.addr[23:16] == REG_ERR_INJECT) begin
+          pending = 1;
+        end
+      end
+      foreach (scoreboard.requests[r]) begin
+        if (scoreboard.requests[r].perr && !scoreboard.requests[r].voided && scoreboard.requests[r].halves < 2) begin
+          pending = 1;
+        end
+      end
+    end while (pending || inject_next);
+  endtask
+
+  // until the packet at the given place in the send queue has been taken
+  task automatic wait_taken(int place);
+    longint target;
+    longint start;
+    target = accepted_total + place + 1;
+    start = cycle;
+    while (accepted_total < target) begin
+      @(posedge clk_fab);
+      give_up(start + 2000, "the port to take a clear");
+    end
+  endtask
+
+  // The last packet pushed goes to the head of the queue, ahead of the
+  // request that waits through the release.
+  function automatic void move_last_to_head();
+    send_item_t item;
+    item = send_queue.pop_back();
+    send_queue.push_front(item);
+  endfunction
+
+  // both counts after a drain, PERR_COUNT against the parity errors that
+  // may have been counted since the clear
+  task automatic read_counts_in_range();
+    perr_range = 1;
+    drain(6000);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_read_reg(REG_PERR_COUNT);
+    drain(4000);
+    perr_range = 0;
+  endtask
+
+  // Illegal packets and injected parity errors in random traffic, with
+  // clears, a clk_fab reset before one clear and a clk_sch reset after
+  // another
+  task automatic case_clear_in_traffic();
+    pattern = PATTERN_RANDOM;
+    write_percent = 40;
+    stream_row = 19'h00600;
+    counter_percent = 10;
+    counter_inject = 1;
+    wait_cycles(300);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h0001);
+    push_write_reg(REG_PERR_COUNT, 16'h0001);
+    wait_cycles(300);
+    read_counts_in_range();
+
+    // clk_fab reset in traffic, then clears as the first packets after it
+    pattern = PATTERN_RANDOM;
+    wait_cycles(200);
+    wait_injections_done();
+    wait_cycles($urandom_range(40));
+    reset_pulse(1, 0, RESET_FAB_MIN_NS, 0);
+    push_write_reg(REG_PERR_COUNT, 16'h0000);
+    move_last_to_head();
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
+    move_last_to_head();
+    counter_inject = 1;
+    wait_open(20000);
+    wait_cycles(400);
+    read_counts_in_range();
+
+    // a clear in traffic and a clk_sch reset a few cycles after it is taken
+    pattern = PATTERN_RANDOM;
+    wait_cycles(200);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
+    push_write_reg(REG_PERR_COUNT, 16'h0000);
+    wait_taken(send_queue.size() - 1);
+    wait_cycles($urandom_range(8));
+    #($urandom_range(999) * 0.001);
+    reset_pulse(0, 1, 0, RESET_SCH_MIN_NS);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    move_last_to_head();
+    push_read_reg(REG_PERR_COUNT);
+    move_last_to_head();
+    wait_open(20000);
+    wait_cycles(400);
+    read_counts_in_range();
+    counter_percent = 0;
+    counter_inject = 0;
+  endtask
+
+  // Both counts past 0xFFFF with an illegal packet and an injected parity
+  // error in every three packets, then a clear of each.
+  task automatic case_saturated();
+    longint start;
+    longint events;
+    pattern = PATTERN_NONE;
+    drain(4000);
+    push_write_reg(REG_PERR_COUNT, 16'h0000);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
+    drain(4000);
+    start = stream_index;
+    stream_row = 19'h00700;
+    pattern = PATTERN_COUNTS;
+    while (stream_index - start < 65540) begin
+      wait_cycles(100);
+    end
+    pattern = PATTERN_NONE;
+    drain(8000);
+    push_read_reg(REG_PERR_COUNT);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+    push_injected(3, 19'h00701, 4'h0, 0);
+    drain(4000);
+    push_read_reg(REG_PERR_COUNT);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_write_reg(REG_PERR_COUNT, 16'h0000);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'hFFFF);
+    push_read_reg(REG_PERR_COUNT);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+    push_injected(3, 19'h00701, 4'h1, 1);
+    drain(4000);
+    push_read_reg(REG_PERR_COUNT);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    drain(4000);
+    events = stream_index - start + 1;
+    $display("saturated counts: %0d illegal packets and %0d injected parity errors, then a clear of each", events,
+             events);
+  endtask
+
+  task automatic test_counter_clear();
+    perr_by_edge = 1;
+
+    // a clear of each count, with write data that is ignored
+    for (int k = 0; k < 3; k++) begin
+      push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+    end
+    push_injected(2, 19'h00310, 4'h0, 0);
+    push_injected(19, 19'h00310, 4'h1, 1);
+    drain(4000);
+    push_read_reg(REG_PERR_COUNT);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h5A5A);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_read_reg(REG_PERR_COUNT);
+    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+    push_write_reg(REG_PERR_COUNT, 16'hFFFF);
+    push_read_reg(REG_PERR_COUNT);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    drain(4000);
+
+    // reads and clears in back-to-back packets, and an illegal packet just
+    // before and just after a clear (an illegal packet and a configuration
+    // write never execute at one edge)
+    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+    push_injected(7, 19'h00320, 4'h0, 0);
+    drain(4000);
+    push_read_reg(REG_PERR_COUNT);
+    push_write_reg(REG_PERR_COUNT, 16'h0001);
+    push_read_reg(REG_PERR_COUNT);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h0001);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_config(KIND_ILLEGAL, PTYPE_ILLEGAL, 28'h0);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_write_reg(REG_ILLEGAL_COUNT, 16'h0000);
+    push_config(KIND_ILLEGAL, PTYPE_CFG_READ, {4'h0, 8'h0B, 16'h0});
+    push_read_reg(REG_ILLEGAL_COUNT);
+    drain(4000);
+
+    // writes to ID and STATUS stay illegal, and so does a count write with
+    // reserved address bits set
+    push_write_reg(REG_ID, 16'h1234);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_write_reg(REG_STATUS, 16'hFFFF);
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_read_reg(REG_ID);
+    push_read_reg(REG_STATUS);
+    push_config(KIND_ILLEGAL, PTYPE_CFG_WRITE, {4'h4, REG_ILLEGAL_COUNT, 16'h0});
+    push_config(KIND_ILLEGAL, PTYPE_CFG_WRITE, {4'h1, REG_PERR_COUNT, 16'h0});
+    push_read_reg(REG_ILLEGAL_COUNT);
+    push_read_reg(REG_PERR_COUNT);
+    drain(4000);
+
+    // Clears and reads at the edge of one and of two parity errors. The
+    // halves of a request are 12 cycles apart, so the bench sees the first
+    // half in time to place a packet at the edge of the last.
+    config_write(REG_TIMING_HI + T_CCD_L, 16'd24);
+    config_write(REG_TIMING_HI + T_REFIPB, 16'd8000);
+    parity_edge_trials(1, 0, -1, 1);
+    parity_edge_trials(1, 1, -2, 2);
+    parity_edge_trials(2, 0, -1, 1);
+    parity_edge_trials(2, 1, -2, 2);
+    config_write(REG_TIMING_HI + T_CCD_L, timing_reset_value(1'b0, T_CCD_L));
+    config_write(REG_TIMING_HI + T_REFIPB, timing_reset_value(1'b0, T_REFIPB));
+
+    case_clear_in_traffic();
+    case_saturated();
+  endtask
+
   // main
   initial begin
     channel = new();
@@ -3579,6 +4065,16 @@ module angora_pcs_tb;
     credit_before_data = 0;
     fab_epoch_count = 0;
     ready_since_fab_reset = 0;
+    perr_count = new();
+    perr_by_edge = 0;
+    perr_range = 0;
+    perr_seen = 0;
+    perr_seen_at_clear = 0;
+    injected_at_clear = 0;
+    dispatch_last = 0;
+    slot_free = 0;
+    counter_percent = 0;
+    counter_inject = 0;
     ready_early_seen = 0;
     epoch_known = 0;
     epoch_value = 0;
@@ -3625,6 +4121,7 @@ module angora_pcs_tb;
       "config": test_config();
       "order_illegal_parity": test_order_illegal_parity();
       "direction_hold": test_direction_hold();
+      "counter_clear": test_counter_clear();
       default: error({"unknown test ", test_name});
     endcase
     drain(8000);
@@ -3633,7 +4130,13 @@ module angora_pcs_tb;
 
   // watchdog and error limit
   initial begin
-    #(60000.0);
+    string name;
+    realtime limit;
+    limit = 60000.0;
+    if ($value$plusargs("test=%s", name) && name == "counter_clear") begin
+      limit = 400000.0;
+    end
+    #(limit);
     error("watchdog: run did not finish");
     finish_run();
   end
--- a/tests/cases/gate/README.rst
+++ b/tests/cases/gate/README.rst
@@ -22,15 +22,31 @@ each trace through the reference model.
    * - ``latency_phases.txt``
      - Offsets of the accepting clk_fab edge after a clk_hbm_a edge, 25 steps
        of 50 ps, one probe to an unused bank each
+   * - ``counter_clear.txt``
+     - Release 1.1: a clear of each event count, reads at and one edge after
+       the edge that counts a parity error, a clear at that edge, and a
+       write to ``ID``, which stays illegal. The run is ``+test=counter_clear``
+       and not one of the default ``GATE_RUNS``.
    * - ``stretch_switch_rise.sh``
      - Bad input for the phase check (see below)
    * - ``drop_first_activate.sh``
      - Bad input for the reference-model replay (see below)
 
 A case file holds one step a line: ``req BANK ROW PAIR WRITE QOS`` (row in
-hex), ``rate VALUE`` (a ``RATE_SEL`` write), ``timing ADDRESS VALUE`` (a
-register write, hex), ``wait_switch COUNT``, ``idle CYCLES``, ``drain`` and
-``reset_sch``. A ``#`` starts a comment.
+hex), ``rate VALUE`` (a ``RATE_SEL`` write), ``timing ADDRESS VALUE`` or
+``write ADDRESS VALUE`` (a register write, hex), ``read ADDRESS``,
+``illegal`` (a packet of type 3), ``parity_edge OFFSET``, ``wait_switch
+COUNT``, ``idle CYCLES``, ``drain`` and ``reset_sch``. A ``#`` starts a
+comment.
+
+``parity_edge OFFSET`` waits for the first half of the last request and sends
+the next packet alone, so that dispatch executes it OFFSET clk_sch edges
+after the edge that counts the parity error of that request's last half. The
+bench takes the accepting clk_fab edge half a cycle after an S1 clock edge,
+and it fails the run when the packet or the last half misses its planned
+edge. The trace gives each configuration packet its dispatch edge, and the
+replay compares every ``PERR_COUNT`` read with the count that the reference
+model has at that edge.
 
 Bad inputs
 ----------
@@ -57,3 +73,13 @@ removed, so that the column commands behind it go to a closed bank:
 
 What each of them printed is kept in the run record *Gate-level simulation
 with SDF*.
+
+The count check of the replay was run on the counter clear run of release
+1.0.2's routed layout at the slow corner, where writes to the counts are still
+illegal. The reads at the parity edge match, and from the first clear on the
+replay reports the error credits and the counts that were not cleared
+(``PERR_COUNT read returns 3, expected 0``). It was also run on zero-delay
+Icarus runs of a scratch copy of the released RTL with a hand-written clear,
+outside the repository: a clear that drops the parity error of its own edge
+gives ``PERR_COUNT read returns 0, expected 1``, and one that is ignored when
+an error comes at its edge gives ``returns 2, expected 1``.
--- /dev/null
+++ b/tests/cases/gate/counter_clear.txt
@@ -0,0 +1,56 @@
+# Counter clears (release 1.1). A write to PERR_COUNT or ILLEGAL_COUNT clears
+# that count and returns no credit, and a write to ID stays illegal. tCCD_L
+# of 24 nCK keeps the halves of a request 12 cycles apart, so that the bench
+# sees the first half in time to place a packet at the edge that counts the
+# parity error of the last. tREFIpb of 8000 nCK keeps refresh away.
+timing 19 0018
+timing 1d 1f40
+
+# two illegal packets and a parity error
+illegal
+illegal
+write 07 0001
+req 5 00120 0 0 2
+drain
+read 08
+read 09
+
+# reads at the edge that counts a parity error, then at the edge after
+write 07 0001
+req 5 00120 1 0 2
+parity_edge 0
+read 08
+drain
+write 07 0001
+req 5 00120 2 0 2
+parity_edge 1
+read 08
+drain
+
+# a clear of each count, with data that is ignored
+write 09 5a5a
+read 09
+read 08
+write 08 ffff
+read 08
+read 09
+
+# a clear at the edge that counts a parity error keeps that error and
+# removes the one before
+write 07 0001
+req 5 00120 3 0 2
+drain
+write 07 0001
+req 5 00120 4 0 2
+parity_edge 0
+write 08 0000
+read 08
+drain
+idle 20
+read 08
+
+# a write to ID stays illegal
+write 00 1234
+read 09
+read 00
+drain
