// Angora-PCS reference model: HBM3 channel rules and request scoreboard
package pcs_ref_pkg;
  import pcs_pkg::*;

  localparam longint NEVER = -64'sd1000000000;

  function automatic int bank_index(input logic pc, input logic [1:0] bg, input logic [1:0] ba);
    return {pc, bg, ba};
  endfunction

  function automatic int addr_bank(input logic [27:0] addr);
    return {addr[0], addr[2:1], addr[4:3]};
  endfunction

  function automatic logic [ROW_W-1:0] addr_row(input logic [27:0] addr);
    return addr[27:9];
  endfunction

  function automatic logic [PAIR_W-1:0] addr_pair(input logic [27:0] addr);
    return addr[8:5];
  endfunction

  function automatic logic [27:0] make_addr(input int bank, input logic [ROW_W-1:0] row,
                                            input logic [PAIR_W-1:0] pair);
    logic [27:0] addr;
    addr[0] = bank[4];
    addr[2:1] = bank[3:2];
    addr[4:3] = bank[1:0];
    addr[8:5] = pair;
    addr[27:9] = row;
    return addr;
  endfunction

  function automatic string row_op_name(input logic [2:0] op);
    case (op)
      ROW_NOP: return "NOP";
      ROW_ACT: return "ACT";
      ROW_ACT2: return "ACT2";
      ROW_PRE: return "PRE";
      ROW_PREA: return "PREA";
      ROW_REFPB: return "REFpb";
      ROW_SRE: return "SRE";
      default: return "SRX";
    endcase
  endfunction

  function automatic string bank_name(int b);
    return $sformatf("PC%0d BG%0d BA%0d", b / 16, (b / 4) % 4, b % 4);
  endfunction

  // registers a configuration packet may name, and those it may write
  function automatic bit register_exists(input logic [7:0] address);
    return address <= REG_DATA_DRAIN || (address >= REG_TIMING_HI && address < REG_TIMING_HI + NUM_TIMING) ||
           (address >= REG_TIMING_LO && address < REG_TIMING_LO + NUM_TIMING);
  endfunction

  // A write to PERR_COUNT or ILLEGAL_COUNT is legal and clears the count.
  function automatic bit register_writable(input logic [7:0] address);
    return register_exists(address) && address != REG_ID && address != REG_STATUS;
  endfunction

  // One clk_sch edge of PERR_COUNT or ILLEGAL_COUNT. A clearing write keeps
  // the events of its own edge, and the count saturates at 0xFFFF.
  function automatic logic [15:0] count_next(input logic [15:0] count, input bit clear, input int events);
    longint sum;
    sum = (clear ? 64'd0 : longint'(count)) + longint'(events);
    return sum > 64'hFFFF ? 16'hFFFF : sum[15:0];
  endfunction

  // HBM3 channel. Positions count command clocks, cycle c slot s being 2c+s,
  // and an activate is timed from its ACT slot.
  class pcs_ref_channel;
    int timing [NUM_TIMING];
    int ref_limit;
    string errors [$];

    bit bank_open [NUM_BANKS];
    logic [ROW_W-1:0] bank_row [NUM_BANKS];
    longint act_at [NUM_BANKS];
    longint pre_at [NUM_BANKS];
    longint read_at [NUM_BANKS];
    longint write_at [NUM_BANKS];
    longint refresh_at [NUM_BANKS];

    longint act_history [NUM_PC][$];
    longint act_bg_at [NUM_PC][NUM_BG];
    longint last_refresh_pc [NUM_PC];
    int last_refresh_bank [NUM_PC];
    longint read_pc_at [NUM_PC];
    longint write_pc_at [NUM_PC];
    longint column_pc_at [NUM_PC];
    longint column_bg_at [NUM_PC][NUM_BG];
    bit self_refresh [NUM_PC];
    longint srx_at [NUM_PC];

    // Refresh debt. Intervals count from the end of the post-reset flush and
    // pause from SRE until tXS after SRX. The debt is kept across self-refresh.
    bit refresh_tracking [NUM_PC];
    bit refresh_seen [NUM_BANKS];
    longint refresh_tick [NUM_PC];
    longint refresh_from [NUM_BANKS];
    bit refresh_late [NUM_BANKS];
    int refresh_owed [NUM_PC];
    int refresh_owed_max [NUM_PC];
    int refresh_count [NUM_PC];
    int refresh_pointer [NUM_PC];

    // The block's interval count may run ahead of ours, by at most one
    // interval from the flush and by tXS and one interval more at each SRX,
    // so our debt may fall that far below zero. Once the debt is at the limit
    // the bank at the pointer takes no new first half from urgent_from on.
    int refresh_slack [NUM_PC];
    longint refresh_urgent_from [NUM_PC];

    longint command_count;

    function new();
      for (int i = 0; i < NUM_TIMING; i++) begin
        timing[i] = timing_reset_value(1'b0, i);
      end
      ref_limit = REF_LIMIT_RESET;
      for (int pc = 0; pc < NUM_PC; pc++) begin
        refresh_owed_max[pc] = 0;
        refresh_count[pc] = 0;
      end
      stack_reset();
    endfunction

    // A PHY and stack initialization leaves every bank closed and idle.
    function void stack_reset();
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_open[b] = 0;
        bank_row[b] = '0;
        act_at[b] = NEVER;
        pre_at[b] = NEVER;
        read_at[b] = NEVER;
        write_at[b] = NEVER;
        refresh_at[b] = NEVER;
      end
      for (int pc = 0; pc < NUM_PC; pc++) begin
        act_history[pc].delete();
        for (int bg = 0; bg < NUM_BG; bg++) begin
          act_bg_at[pc][bg] = NEVER;
          column_bg_at[pc][bg] = NEVER;
        end
        last_refresh_pc[pc] = NEVER;
        last_refresh_bank[pc] = -1;
        read_pc_at[pc] = NEVER;
        write_pc_at[pc] = NEVER;
        column_pc_at[pc] = NEVER;
        self_refresh[pc] = 0;
        srx_at[pc] = NEVER;
      end
      refresh_restart();
    endfunction

    // After a clk_sch reset every bank of each pseudo-channel is refreshed
    // once before the interval count starts again.
    function void refresh_restart();
      for (int pc = 0; pc < NUM_PC; pc++) begin
        refresh_tracking[pc] = 0;
        refresh_owed[pc] = 0;
        refresh_pointer[pc] = -1;
        refresh_slack[pc] = 1;
        refresh_urgent_from[pc] = NEVER;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        refresh_seen[b] = 0;
        refresh_late[b] = 0;
      end
    endfunction

    function void refresh_start(int pc, longint position);
      refresh_tracking[pc] = 1;
      refresh_tick[pc] = position + timing[T_REFIPB];
      refresh_owed[pc] = 0;
      refresh_slack[pc] = 1;
      refresh_urgent_from[pc] = NEVER;
      for (int i = 0; i < BANKS_PER_PC; i++) begin
        refresh_from[pc * BANKS_PER_PC + i] = position;
        refresh_late[pc * BANKS_PER_PC + i] = 0;
      end
    endfunction

    function void fail(longint position, string text);
      errors.push_back($sformatf("position %0d: %s", position, text));
    endfunction

    // A lower limit may make the owed refresh urgent at once, and a higher
    // one may end its urgency, so the first-half check starts over.
    function void set_ref_limit(int value, longint position);
      if (value != ref_limit) begin
        ref_limit = value;
        for (int pc = 0; pc < NUM_PC; pc++) begin
          refresh_urgent_from[pc] = position + 8;
        end
      end
    endfunction

    function bit refresh_urgent_target(longint position, int b);
      int pc;
      pc = b / BANKS_PER_PC;
      return refresh_tracking[pc] && refresh_owed[pc] >= ref_limit && position >= refresh_urgent_from[pc] &&
             b % BANKS_PER_PC == (refresh_pointer[pc] + 1) % BANKS_PER_PC;
    endfunction

    function void need(longint position, longint since, int spacing, string rule, string what);
      if (position - since < spacing) begin
        fail(position, $sformatf("%s broken: %s %0d nCK after the earlier command, %0d needed",
                                 rule, what, position - since, spacing));
      end
    endfunction

    // refresh interval count, once per scheduler cycle
    function void advance(longint position);
      for (int pc = 0; pc < NUM_PC; pc++) begin
        if (!refresh_tracking[pc] || self_refresh[pc]) begin
          continue;
        end
        while (position >= refresh_tick[pc]) begin
          refresh_owed[pc]++;
          refresh_tick[pc] += timing[T_REFIPB];
          if (refresh_owed[pc] == ref_limit) begin
            refresh_urgent_from[pc] = position + 8;
          end
          if (refresh_owed[pc] > refresh_owed_max[pc]) begin
            refresh_owed_max[pc] = refresh_owed[pc];
          end
          if (refresh_owed[pc] > ref_limit) begin
            fail(position, $sformatf("PC%0d owes %0d refreshes, postponement limit %0d",
                                     pc, refresh_owed[pc], ref_limit));
          end
        end
        for (int i = 0; i < BANKS_PER_PC; i++) begin
          int b;
          b = pc * BANKS_PER_PC + i;
          if (!refresh_late[b] &&
              position - refresh_from[b] > longint'(BANKS_PER_PC + ref_limit + 1) * timing[T_REFIPB]) begin
            refresh_late[b] = 1;
            fail(position, $sformatf("%s not refreshed for %0d nCK", bank_name(b), position - refresh_from[b]));
          end
        end
      end
    endfunction

    function void require_awake(longint position, int pc, string what);
      if (self_refresh[pc]) begin
        fail(position, $sformatf("%s to PC%0d in self-refresh", what, pc));
      end
      need(position, srx_at[pc], timing[T_XS], "tXS", what);
    endfunction

    // a bank closed by PRE or PREA
    function void precharge_bank(longint position, int b, string what);
      if (bank_open[b]) begin
        need(position, act_at[b], timing[T_RAS], "tRAS", {what, " ", bank_name(b)});
        need(position, read_at[b], timing[T_RTP], "tRTP", {what, " ", bank_name(b)});
        need(position, write_at[b], timing[T_WTP], "tWTP", {what, " ", bank_name(b)});
        bank_open[b] = 0;
      end
      pre_at[b] = position;
    endfunction

    function void row_command(longint position, dfi_row_t word);
      int pc;
      int b;
      string what;
      pc = word.pc;
      b = bank_index(word.pc, word.bg, word.ba);
      what = $sformatf("%s %s", row_op_name(word.op), bank_name(b));
      command_count++;

      if (word.op != ROW_SRX) begin
        require_awake(position, pc, what);
      end

      case (word.op)
        ROW_ACT: begin
          if (bank_open[b]) begin
            fail(position, $sformatf("%s to an open bank (row %0h)", what, bank_row[b]));
          end
          need(position, pre_at[b], timing[T_RP], "tRP", what);
          need(position, act_at[b], timing[T_RC], "tRC", what);
          need(position, refresh_at[b], timing[T_RFCPB], "tRFCpb", what);
          for (int bg = 0; bg < NUM_BG; bg++) begin
            if (bg == word.bg) begin
              need(position, act_bg_at[pc][bg], timing[T_RRD_L], "tRRD_L", what);
            end else begin
              need(position, act_bg_at[pc][bg], timing[T_RRD_S], "tRRD_S", what);
            end
          end
          if (act_history[pc].size() >= 4) begin
            need(position, act_history[pc][act_history[pc].size() - 4], timing[T_FAW], "tFAW", what);
          end
          if (last_refresh_bank[pc] != b) begin
            need(position, last_refresh_pc[pc], timing[T_RREFD], "tRREFD", what);
          end
          bank_open[b] = 1;
          bank_row[b] = word.row;
          act_at[b] = position;
          act_bg_at[pc][word.bg] = position;
          act_history[pc].push_back(position);
          if (act_history[pc].size() > 4) begin
            void'(act_history[pc].pop_front());
          end
        end

        ROW_PRE: begin
          precharge_bank(position, b, "PRE");
        end

        ROW_PREA: begin
          for (int i = 0; i < BANKS_PER_PC; i++) begin
            precharge_bank(position, pc * BANKS_PER_PC + i, "PREA");
          end
        end

        ROW_REFPB: begin
          if (bank_open[b]) begin
            fail(position, $sformatf("%s to an open bank (row %0h)", what, bank_row[b]));
          end
          need(position, pre_at[b], timing[T_RP], "tRP", what);
          need(position, refresh_at[b], timing[T_RFCPB], "tRFCpb", what);
          if (last_refresh_bank[pc] != b) begin
            need(position, last_refresh_pc[pc], timing[T_RREFD], "tRREFD", what);
          end
          // an activate holds off the next REFPB for tRRD_L, whatever the bank group
          for (int bg = 0; bg < NUM_BG; bg++) begin
            need(position, act_bg_at[pc][bg], timing[T_RRD_L], "tRRD_L", what);
          end
          refresh_at[b] = position;
          last_refresh_pc[pc] = position;
          last_refresh_bank[pc] = b;
          refresh_count[pc]++;
          if (refresh_tracking[pc]) begin
            // the pointer walks the banks of its pseudo-channel in {bg, ba} order
            if (refresh_pointer[pc] >= 0 && b % BANKS_PER_PC != (refresh_pointer[pc] + 1) % BANKS_PER_PC) begin
              fail(position, $sformatf("%s out of turn, bank %0d was refreshed last", what, refresh_pointer[pc]));
            end
            refresh_from[b] = position;
            refresh_late[b] = 0;
            refresh_owed[pc]--;
            if (refresh_owed[pc] < -refresh_slack[pc]) begin
              fail(position, $sformatf("%s with no refresh owed (debt %0d)", what, refresh_owed[pc]));
            end
            // a first half granted in the cycle after this REFPB's grant is
            // still legal, as the candidates were registered before it
            refresh_urgent_from[pc] = position + 4;
          end else begin
            bit all;
            refresh_seen[b] = 1;
            all = 1;
            for (int i = 0; i < BANKS_PER_PC; i++) begin
              all &= refresh_seen[pc * BANKS_PER_PC + i];
            end
            if (all) begin
              refresh_start(pc, position);
            end
          end
          refresh_pointer[pc] = b % BANKS_PER_PC;
        end

        ROW_SRE: begin
          for (int i = 0; i < BANKS_PER_PC; i++) begin
            int bank;
            bank = pc * BANKS_PER_PC + i;
            if (bank_open[bank]) begin
              fail(position, $sformatf("SRE to PC%0d with %s open", pc, bank_name(bank)));
            end
            need(position, pre_at[bank], timing[T_RP], "tRP", $sformatf("SRE after precharge of %s", bank_name(bank)));
            need(position, refresh_at[bank], timing[T_RFCPB], "tRFCpb",
                 $sformatf("SRE after REFpb of %s", bank_name(bank)));
          end
          self_refresh[pc] = 1;
          if (refresh_tracking[pc]) begin
            refresh_tick[pc] -= position;
          end
        end

        ROW_SRX: begin
          if (!self_refresh[pc]) begin
            fail(position, $sformatf("SRX to PC%0d outside self-refresh", pc));
          end
          self_refresh[pc] = 0;
          srx_at[pc] = position;
          // the interval restarts tXS after the exit, and the stack refreshed itself meanwhile
          if (refresh_tracking[pc]) begin
            refresh_tick[pc] = position + timing[T_XS] + timing[T_REFIPB];
            for (int i = 0; i < BANKS_PER_PC; i++) begin
              refresh_from[pc * BANKS_PER_PC + i] = position + timing[T_XS];
            end
            refresh_slack[pc] += (timing[T_XS] + 2 * timing[T_REFIPB] - 1) / timing[T_REFIPB];
          end
        end

        default: begin
          fail(position, $sformatf("%s on its own", what));
        end
      endcase
    endfunction

    // Column command in the pseudo-channel's own slot. Returns the open row.
    function logic [ROW_W-1:0] column_command(longint position, int pc, dfi_col_t word);
      int b;
      string what;
      b = bank_index(pc[0], word.bg, word.ba);
      what = $sformatf("%s %s col %0d", word.op == COL_WR ? "WR" : "RD", bank_name(b), word.col);
      command_count++;
      require_awake(position, pc, what);
      if (!bank_open[b]) begin
        fail(position, $sformatf("%s to a closed bank", what));
      end
      need(position, act_at[b], timing[T_RCD], "tRCD", what);
      need(position, column_bg_at[pc][word.bg], timing[T_CCD_L], "tCCD_L", what);
      need(position, column_pc_at[pc], 2, "tCCD_S", what);
      if (word.col[0] == 1'b0 && refresh_urgent_target(position, b)) begin
        fail(position, $sformatf("%s is a first half to a bank whose refresh is urgent (PC%0d owes %0d, limit %0d)",
                                 what, pc, refresh_owed[pc], ref_limit));
      end
      if (word.op == COL_RD) begin
        need(position, write_pc_at[pc], timing[T_WTR], "tWTR", what);
        read_at[b] = position;
        read_pc_at[pc] = position;
      end else begin
        need(position, read_pc_at[pc], timing[T_RTW], "tRTW", what);
        write_at[b] = position;
        write_pc_at[pc] = position;
      end
      column_bg_at[pc][word.bg] = position;
      column_pc_at[pc] = position;
      return bank_row[b];
    endfunction

    function bit all_self_refresh();
      return self_refresh[0] && self_refresh[1];
    endfunction
  endclass

  // An event count by clk_sch edge. Events and clearing writes are entered
  // with the edge at which they act, and a read gives the count before its
  // own edge. Reads must come in edge order, because each one folds the
  // edges before it into the count.
  class pcs_ref_count;
    logic [15:0] value;
    int events [longint];
    bit clears [longint];

    function new();
      reset();
    endfunction

    function void reset();
      value = '0;
      events.delete();
      clears.delete();
    endfunction

    function void count(longint at, int number);
      if (events.exists(at)) begin
        events[at] += number;
      end else begin
        events[at] = number;
      end
    endfunction

    function void clear(longint at);
      clears[at] = 1;
    endfunction

    function logic [15:0] value_before(longint at);
      longint edges [$];
      foreach (events[e]) begin
        if (e < at) begin
          edges.push_back(e);
        end
      end
      foreach (clears[e]) begin
        if (e < at && !events.exists(e)) begin
          edges.push_back(e);
        end
      end
      edges.sort();
      foreach (edges[i]) begin
        value = count_next(value, clears.exists(edges[i]), events.exists(edges[i]) ? events[edges[i]] : 0);
        events.delete(edges[i]);
        clears.delete(edges[i]);
      end
      return value;
    endfunction
  endclass

  // one accepted request
  typedef struct {
    longint order;
    logic [27:0] addr;
    logic write;
    logic [ID_W-1:0] id;
    logic [QOS_W-1:0] qos;
    logic [WBUF_W-1:0] wbuf;
    bit old_epoch;
    bit voided;
    bit must_drop;
    bit perr;
    bit half_seen [2];
    int halves;
    int bypassed;
    longint accept_cycle;
    longint last_cycle;
    bit credited;
  } ref_request_t;

  // Configuration packet waiting for its credit. A read-back is compared
  // under mask, and a STATUS state code must be one of state_allowed.
  typedef struct {
    logic [ID_W-1:0] id;
    bit is_error;
    logic [7:0] reg_addr;
    logic write;
    logic [WBUF_W-1:0] wbuf;
    bit check_value;
    logic [15:0] value;
    logic [15:0] mask;
    logic [31:0] state_allowed;
  } ref_config_t;

  // Request scoreboard: two column commands each, half 0 first, then one
  // credit. Completions and configuration credits keep their own order.
  class pcs_ref_scoreboard;
    string errors [$];
    ref_request_t requests [longint];
    longint next_order;
    longint completion_order [$];
    ref_config_t configs [$];
    ref_config_t void_configs [$];
    bit grace;
    int bypass_limit;
    int bypass_values [$];
    longint bypass_from [$];
    int completed;
    int accepted;
    int config_credits;
    int reset_credits;
    int bypass_max;
    realtime old_last_time;
    ref_config_t last_readback;

    function new();
      bypass_limit = BYPASS_LIMIT_RESET;
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    // BYPASS_LIMIT writes that have not yet surely executed, in packet order.
    // Until then the limit is the largest of them and the value before them,
    // so a raise holds at once and a lower value only from the port cycle of
    // the first grant that must see it.
    function void bypass_write(int value);
      bypass_values.push_back(value);
      bypass_from.push_back(-1);
    endfunction

    // the oldest write not yet placed holds from this port cycle on
    function void bypass_executed(longint from);
      foreach (bypass_from[i]) begin
        if (bypass_from[i] < 0) begin
          bypass_from[i] = from;
          return;
        end
      end
    endfunction

    function void bypass_settle(int value);
      bypass_limit = value;
      bypass_values.delete();
      bypass_from.delete();
    endfunction

    function int bypass_allowed(longint cycle);
      int allowed;
      while (bypass_from.size() > 0 && bypass_from[0] >= 0 && bypass_from[0] <= cycle) begin
        bypass_limit = bypass_values.pop_front();
        void'(bypass_from.pop_front());
      end
      allowed = bypass_limit;
      foreach (bypass_values[i]) begin
        if (bypass_values[i] > allowed) begin
          allowed = bypass_values[i];
        end
      end
      return allowed;
    endfunction

    function void accept(logic [27:0] addr, logic write, logic [ID_W-1:0] id, logic [QOS_W-1:0] qos,
                         logic [WBUF_W-1:0] wbuf, bit perr, longint cycle, bit voided);
      ref_request_t r;
      r.order = next_order;
      r.addr = addr;
      r.write = write;
      r.id = id;
      r.qos = qos;
      r.wbuf = wbuf;
      r.old_epoch = 0;
      r.voided = voided;
      r.must_drop = 0;
      r.perr = perr;
      r.half_seen[0] = 0;
      r.half_seen[1] = 0;
      r.halves = 0;
      r.bypassed = 0;
      r.accept_cycle = cycle;
      r.last_cycle = 0;
      r.credited = 0;
      requests[next_order] = r;
      next_order++;
      accepted++;
    endfunction

    function void accept_config(ref_config_t c);
      configs.push_back(c);
    endfunction

    // Finds the request that a column command serves: live requests first,
    // then those of an earlier clk_fab epoch, then those a clk_sch reset emptied.
    function longint find(logic [ID_W-1:0] id, int bank, logic [ROW_W-1:0] row, logic [PAIR_W-1:0] pair);
      for (int pass = 0; pass < 3; pass++) begin
        foreach (requests[s]) begin
          if (requests[s].id != id || addr_bank(requests[s].addr) != bank || addr_row(requests[s].addr) != row ||
              addr_pair(requests[s].addr) != pair) begin
            continue;
          end
          if (pass == 0 && !requests[s].old_epoch && !requests[s].voided) begin
            return s;
          end
          if (pass == 1 && requests[s].old_epoch && !requests[s].voided && requests[s].halves < 2) begin
            return s;
          end
          if (pass == 2 && requests[s].voided) begin
            return s;
          end
        end
      end
      return -1;
    endfunction

    // A closed bank opens the row of its oldest entry, and the count of hits
    // that pass an older miss starts again with the new row.
    function void activate(int bank, logic [ROW_W-1:0] row, longint cycle);
      foreach (requests[s]) begin
        if (addr_bank(requests[s].addr) == bank) begin
          requests[s].bypassed = 0;
        end
      end
      foreach (requests[s]) begin
        if (!requests[s].voided && addr_bank(requests[s].addr) == bank && requests[s].halves < 2) begin
          if (addr_row(requests[s].addr) != row) begin
            fail($sformatf("cycle %0d: ACT %s row %0h, but the oldest request there (ID %0h) is for row %0h",
                           cycle, bank_name(bank), row, requests[s].id, addr_row(requests[s].addr)));
          end
          return;
        end
      end
      fail($sformatf("cycle %0d: ACT %s row %0h with no request for that bank", cycle, bank_name(bank), row));
    endfunction

    function void column(int pc, dfi_col_t word, dp_tag_t tag, logic [ROW_W-1:0] row, longint cycle,
                         realtime now, bit new_epoch_open);
      int bank;
      longint s;
      logic [PAIR_W-1:0] pair;
      logic half;
      string where;
      int limit;
      bank = bank_index(pc[0], word.bg, word.ba);
      pair = word.col[COL_W-1:1];
      half = word.col[0];
      where = $sformatf("cycle %0d PC%0d %s BG%0d BA%0d row %0h col %0d ID %0h", cycle, pc,
                        word.op == COL_WR ? "WR" : "RD", word.bg, word.ba, row, word.col, tag.id);
      if (!tag.valid) begin
        fail({where, ": column command without a valid tag"});
        return;
      end
      s = find(tag.id, bank, row, pair);
      if (s < 0) begin
        fail({where, ": no outstanding request for this command"});
        return;
      end
      if (requests[s].voided) begin
        fail({where, ": request dropped by a clk_sch reset still issues"});
      end
      if (requests[s].must_drop) begin
        fail({where, ": request that a clk_fab reset dropped from the ingress FIFO issues"});
      end
      if (requests[s].old_epoch && new_epoch_open) begin
        fail({where, ": request of an earlier clk_fab epoch issues after the port reopened"});
      end
      if (tag.write != requests[s].write || (word.op == COL_WR) != requests[s].write) begin
        fail($sformatf("%s: write flag %0d, tag %0d, request %0d", where, word.op == COL_WR, tag.write,
                       requests[s].write));
      end
      if (tag.wbuf != requests[s].wbuf) begin
        fail($sformatf("%s: tag write buffer %0d, request %0d", where, tag.wbuf, requests[s].wbuf));
      end
      if (tag.qos != requests[s].qos) begin
        fail($sformatf("%s: tag QoS %0d, request %0d", where, tag.qos, requests[s].qos));
      end
      if (tag.half != half) begin
        fail($sformatf("%s: tag half %0d for column %0d", where, tag.half, word.col));
      end
      if (tag.perr != requests[s].perr) begin
        fail($sformatf("%s: tag parity error %0d, expected %0d", where, tag.perr, requests[s].perr));
      end
      if (requests[s].half_seen[half]) begin
        fail($sformatf("%s: half %0d issued twice", where, half));
      end
      if (half == 1 && !requests[s].half_seen[0]) begin
        fail($sformatf("%s: half 1 before half 0", where));
      end
      limit = bypass_allowed(cycle);
      foreach (requests[o]) begin
        if (o >= s) begin
          break;
        end
        if (requests[o].voided || addr_bank(requests[o].addr) != bank || requests[o].halves >= 2) begin
          continue;
        end
        if (requests[o].addr == requests[s].addr && requests[o].old_epoch == requests[s].old_epoch) begin
          fail($sformatf("%s: issues before the older request ID %0h to the same address", where,
                         requests[o].id));
        end
        // hits that pass an older miss, counted in requests
        if (half == 0 && requests[o].halves == 0 && addr_row(requests[o].addr) != row) begin
          requests[o].bypassed++;
          if (requests[o].bypassed > bypass_max) begin
            bypass_max = requests[o].bypassed;
          end
          if (requests[o].bypassed > limit) begin
            fail($sformatf("%s: %0d hits have passed the older miss ID %0h (row %0h), limit %0d", where,
                           requests[o].bypassed, requests[o].id, addr_row(requests[o].addr), limit));
          end
        end
      end
      requests[s].half_seen[half] = 1;
      requests[s].halves++;
      requests[s].last_cycle = cycle;
      if (requests[s].old_epoch) begin
        old_last_time = now;
      end else if (requests[s].halves == 2 && !requests[s].voided) begin
        completion_order.push_back(s);
      end
    endfunction

    function void credit(crd_word_t word);
      case (word.ctype)
        CTYPE_COMPLETION: begin
          longint s;
          s = -1;
          if (word.reg_addr != 0 || word.reserved != 0) begin
            fail($sformatf("completion credit for ID %0h with register field %02h, reserved %0d", word.id,
                           word.reg_addr, word.reserved));
          end
          // with two requests on one ID, the one whose last command left first
          foreach (completion_order[i]) begin
            if (requests[completion_order[i]].id == word.id) begin
              s = completion_order[i];
              break;
            end
          end
          if (s < 0) begin
            foreach (requests[k]) begin
              if (requests[k].id == word.id && !requests[k].old_epoch && !requests[k].voided) begin
                s = k;
                break;
              end
            end
          end
          if (s < 0 && grace) begin
            foreach (requests[k]) begin
              if (requests[k].id == word.id && requests[k].voided && requests[k].halves == 2 &&
                  !requests[k].credited) begin
                s = k;
                break;
              end
            end
          end
          if (s < 0) begin
            fail($sformatf("stale completion credit for ID %0h", word.id));
            return;
          end
          if (requests[s].halves < 2) begin
            fail($sformatf("completion credit for ID %0h after %0d of 2 column commands", word.id,
                           requests[s].halves));
          end else if (!requests[s].voided) begin
            if (completion_order.size() > 0 && completion_order[0] != s) begin
              fail($sformatf("completion credit for ID %0h ahead of ID %0h, whose last command left first", word.id,
                             requests[completion_order[0]].id));
            end
            foreach (completion_order[i]) begin
              if (completion_order[i] == s) begin
                completion_order.delete(i);
                break;
              end
            end
          end
          if (word.write != requests[s].write || word.wbuf != requests[s].wbuf) begin
            fail($sformatf("completion credit for ID %0h: write %0d wbuf %0d, request write %0d wbuf %0d",
                           word.id, word.write, word.wbuf, requests[s].write, requests[s].wbuf));
          end
          if (word.perr != requests[s].perr) begin
            fail($sformatf("completion credit for ID %0h: parity error %0d, expected %0d", word.id, word.perr,
                           requests[s].perr));
          end
          // D is at least three clk_sch edges after the accepting edge, and
          // half 1 reaches the port at least five edges after D.
          if (requests[s].halves == 2) begin
            longint span;
            span = requests[s].last_cycle - requests[s].accept_cycle - 3;
            if (span > 65535) begin
              span = 65535;
            end
            if (word.value > span || word.value < 5) begin
              fail($sformatf("completion credit for ID %0h: queueing time %0d, %0d cycles from acceptance",
                             word.id, word.value, requests[s].last_cycle - requests[s].accept_cycle));
            end
          end
          if (requests[s].voided) begin
            requests[s].credited = 1;
          end else begin
            requests.delete(s);
          end
          completed++;
        end

        CTYPE_READBACK, CTYPE_ERROR: begin
          string kind;
          ref_config_t c;
          kind = word.ctype == CTYPE_ERROR ? "error" : "read-back";
          if (word.reserved != 0) begin
            fail($sformatf("%s credit for ID %0h with reserved bits set (%012h)", kind, word.id, word));
          end
          if (configs.size() == 0 || configs[0].id != word.id) begin
            if (grace) begin
              foreach (void_configs[k]) begin
                if (void_configs[k].id == word.id) begin
                  void_configs.delete(k);
                  return;
                end
              end
            end
            if (configs.size() == 0) begin
              fail($sformatf("stale %s credit for ID %0h", kind, word.id));
            end else begin
              fail($sformatf("%s credit for ID %0h, expected the credit of ID %0h (register %02h) first", kind,
                             word.id, configs[0].id, configs[0].reg_addr));
            end
            foreach (configs[k]) begin
              if (configs[k].id == word.id) begin
                configs.delete(k);
                break;
              end
            end
            return;
          end
          c = configs.pop_front();
          config_credits++;
          if (word.reg_addr != c.reg_addr) begin
            fail($sformatf("%s credit for ID %0h names register %02h, expected %02h", kind, word.id,
                           word.reg_addr, c.reg_addr));
          end
          if (c.is_error != (word.ctype == CTYPE_ERROR)) begin
            fail($sformatf("%s credit for ID %0h (register %02h), expected %s", kind, word.id, c.reg_addr,
                           c.is_error ? "an error" : "a read-back"));
            return;
          end

          // an error credit echoes the packet's write bit and buffer pointer
          if (word.ctype == CTYPE_ERROR) begin
            if (word.write != c.write || word.wbuf != c.wbuf || word.perr || word.value != 0) begin
              fail($sformatf("error credit for ID %0h: write %0d wbuf %0d perr %0d value %04h, packet write %0d wbuf %0d",
                             word.id, word.write, word.wbuf, word.perr, word.value, c.write, c.wbuf));
            end
            return;
          end

          if (word.write || word.perr || word.wbuf != 0) begin
            fail($sformatf("read-back credit for ID %0h has unused fields set (%012h)", word.id, word));
          end
          last_readback = c;
          last_readback.value = word.value;
          if (c.check_value && ((word.value ^ c.value) & c.mask) != 0) begin
            fail($sformatf("read-back of register %02h: %04h, expected %04h under mask %04h", c.reg_addr, word.value,
                           c.value, c.mask));
          end
          if (c.state_allowed != 0 && !c.state_allowed[word.value[8:4]]) begin
            fail($sformatf("read-back of register %02h: state code %0d, expected one of %08h", c.reg_addr,
                           word.value[8:4], c.state_allowed));
          end
        end

        default: begin
          fail("reset credit passed to the scoreboard");
        end
      endcase
    endfunction

    // A clk_fab reset keeps queued requests, which issue without a credit.
    function void reset_fab();
      foreach (requests[s]) begin
        requests[s].old_epoch = 1;
      end
      completion_order.delete();
      configs.delete();
      void_configs.delete();
      old_last_time = 0;
    endfunction

    // A clk_sch reset empties every queue.
    function void reset_sch();
      foreach (requests[s]) begin
        requests[s].voided = 1;
      end
      completion_order.delete();
      void_configs = configs;
      configs.delete();
    endfunction

    // The port reopens after a clk_fab reset only when no old entry is left,
    // so an old request that never issued was dropped from the ingress FIFO.
    function void drop_unissued_old();
      longint gone [$];
      foreach (requests[s]) begin
        if (requests[s].old_epoch && !requests[s].voided) begin
          if (requests[s].halves == 1) begin
            fail($sformatf("port reopened with request ID %0h of the old epoch half issued", requests[s].id));
          end
          gone.push_back(s);
        end
      end
      foreach (gone[i]) begin
        requests.delete(gone[i]);
      end
    endfunction

    // Drops what earlier resets left behind. Old-epoch requests that have
    // not finished stay, since they may still be draining.
    function void forget_old();
      longint gone [$];
      foreach (requests[s]) begin
        if (requests[s].voided || (requests[s].old_epoch && requests[s].halves == 2)) begin
          gone.push_back(s);
        end
      end
      foreach (gone[i]) begin
        requests.delete(gone[i]);
      end
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (requests[s]) begin
        if (!requests[s].old_epoch && !requests[s].voided) begin
          count++;
        end
      end
      return count + configs.size();
    endfunction

    function longint oldest_cycle();
      foreach (requests[s]) begin
        if (!requests[s].old_epoch && !requests[s].voided) begin
          return requests[s].accept_cycle;
        end
      end
      return -1;
    endfunction

    function void final_check();
      foreach (requests[s]) begin
        if (requests[s].voided) begin
          continue;
        end
        if (requests[s].old_epoch) begin
          if (requests[s].halves == 1) begin
            fail($sformatf("request ID %0h of an earlier epoch issued one half only", requests[s].id));
          end
          continue;
        end
        fail($sformatf("request ID %0h address %07h never completed (%0d of 2 column commands)", requests[s].id,
                       requests[s].addr, requests[s].halves));
      end
      foreach (configs[i]) begin
        fail($sformatf("no credit for configuration packet ID %0h (register %02h)", configs[i].id,
                       configs[i].reg_addr));
      end
    endfunction
  endclass

endpackage
