// Four-state check: control outputs after reset, from an unknown start
`timescale 1ns/1ps
module four_state_tb;
  import pcs_pkg::*;

  localparam realtime PERIOD_A = 1.25;
  localparam realtime PERIOD_B = 1.0 / 0.6;
  localparam realtime PERIOD_FAB = 1.0;

  // minimum reset lengths of the specification
  localparam realtime RESET_FAB_MIN_NS = 20.0;
  localparam realtime RESET_SCH_MIN_NS = 5.0;

  // The first clk_sch edge comes within seven periods of the strap's source
  // after the rst_sch_n release.
  localparam int FIRST_EDGE_PERIODS = 7;

  // The credit port is idle from the fourth clk_fab edge after a pin falls.
  localparam int CREDIT_IDLE_EDGES = 4;

  localparam int CHECK_CYCLES = 600;
  localparam realtime SAMPLE_NS = 0.025;
  localparam realtime RESET_START_NS = 2.0;
  localparam realtime STRAP_SETUP_NS = 1.0;
  localparam realtime PHY_INIT_NS = 20.0;
  localparam realtime WATCHDOG_NS = 5000.0;
  localparam int REPORT_LIMIT = 40;

  logic clk_fab = 0;
  logic clk_hbm_a = 0;
  logic clk_hbm_b = 0;
  logic clk_scan = 0;
  // A payload may be X while its valid is low.
  logic fab_req_valid = 0;
  logic [REQ_W-1:0] fab_req_data = 'x;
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
  logic dfi_init_complete = 0;
  logic dfi_phyupd_req = 0;
  logic [DP_TAG_W-1:0] dp_tag_p0;
  logic [DP_TAG_W-1:0] dp_tag_p1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic rst_fab_n = 1;
  logic rst_sch_n = 1;
  logic strap_rate_lo = 0;

  angora_pcs dut (.*);

  // clocks at func_hi rates, with unrelated phases
  initial begin
    #(0.137);
    forever begin
      clk_hbm_a = 1;
      #(PERIOD_A / 2);
      clk_hbm_a = 0;
      #(PERIOD_A / 2);
    end
  end

  initial begin
    #(0.411);
    forever begin
      clk_hbm_b = 1;
      #(PERIOD_B / 2);
      clk_hbm_b = 0;
      #(PERIOD_B / 2);
    end
  end

  initial begin
    #(0.293);
    forever begin
      clk_fab = 1;
      #(PERIOD_FAB / 2);
      clk_fab = 0;
      #(PERIOD_FAB / 2);
    end
  end

  // idle PHY, reset with rst_sch_n
  always @(negedge rst_sch_n) begin
    dfi_init_complete = 0;
  end

  always @(posedge rst_sch_n) begin
    #(PHY_INIT_NS);
    if (rst_sch_n) begin
      dfi_init_complete = 1;
    end
  end

  // control outputs
  // The opcodes, tag valids and fab_req_ready must be known from the first
  // fall of the pins, and fab_crd_valid from the fourth clk_fab edge after it.
  // The PHY controls are checked whenever rst_sch_n is high after its first
  // release, for their reset values, since no rate write or update request
  // comes to move them. Samples are taken every 25 ps and on every change.
  dfi_row_t row_p0;
  dfi_row_t row_p1;
  dfi_col_t col_p0;
  dfi_col_t col_p1;
  dp_tag_t tag_p0;
  dp_tag_t tag_p1;
  assign row_p0 = dfi_row_p0;
  assign row_p1 = dfi_row_p1;
  assign col_p0 = dfi_col_p0;
  assign col_p1 = dfi_col_p1;
  assign tag_p0 = dp_tag_p0;
  assign tag_p1 = dp_tag_p1;

  wire [11:0] east_commands = {row_p0.op, row_p1.op, col_p0.op, col_p1.op, tag_p0.valid, tag_p1.valid};
  wire [2:0] phy_controls = {dfi_init_start, dfi_frequency, dfi_phyupd_ack};

  bit east_commands_on = 0;
  bit ready_on = 0;
  bit credit_on = 0;
  bit phy_on = 0;
  logic [2:0] phy_expected;
  bit finished = 0;
  int unknown_samples = 0;
  int mismatch_samples = 0;
  int report_file;

  // Each stretch of bad samples is reported once, as its first and last
  // sample and the first value seen.
  typedef enum int {
    EAST_UNKNOWN,
    READY_UNKNOWN,
    CREDIT_UNKNOWN,
    PHY_UNKNOWN,
    PHY_MISMATCH,
    FAULT_KINDS
  } fault_e;

  bit failing[FAULT_KINDS];
  realtime fault_start[FAULT_KINDS];
  realtime fault_last[FAULT_KINDS];
  string fault_text[FAULT_KINDS];
  int reported = 0;

  function automatic string bit_string(logic [31:0] value, int width);
    string bits;
    bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, $sformatf("%b", value[i])};
    end
    return bits;
  endfunction

  function automatic void close_fault(int kind);
    if (failing[kind] && reported < REPORT_LIMIT) begin
      $fdisplay(report_file, "  %0.3f to %0.3f ns  %s", fault_start[kind], fault_last[kind], fault_text[kind]);
      reported++;
    end
    failing[kind] = 0;
  endfunction

  function automatic void track(int kind, bit bad, string text);
    if (bad) begin
      if (!failing[kind]) begin
        failing[kind] = 1;
        fault_start[kind] = $realtime;
        fault_text[kind] = text;
      end
      fault_last[kind] = $realtime;
    end else begin
      close_fault(kind);
    end
  endfunction

  function automatic void check_outputs();
    bit east_bad;
    bit ready_bad;
    bit credit_bad;
    bit phy_unknown;
    bit phy_mismatch;
    if (finished) begin
      return;
    end
    east_bad = east_commands_on && $isunknown(east_commands);
    ready_bad = ready_on && $isunknown(fab_req_ready);
    credit_bad = credit_on && $isunknown(fab_crd_valid);
    phy_unknown = phy_on && $isunknown(phy_controls);
    phy_mismatch = phy_on && !phy_unknown && phy_controls !== phy_expected;
    unknown_samples += east_bad + ready_bad + credit_bad + phy_unknown;
    mismatch_samples += phy_mismatch;
    track(EAST_UNKNOWN, east_bad, {"{row_p0.op, row_p1.op, col_p0.op, col_p1.op, tag_p0.valid, tag_p1.valid} = ",
                                   bit_string(east_commands, 12)});
    track(READY_UNKNOWN, ready_bad, {"fab_req_ready = ", bit_string(fab_req_ready, 1)});
    track(CREDIT_UNKNOWN, credit_bad, {"fab_crd_valid = ", bit_string(fab_crd_valid, 1)});
    track(PHY_UNKNOWN, phy_unknown, {"{dfi_init_start, dfi_frequency, dfi_phyupd_ack} = ", bit_string(phy_controls, 3)});
    track(PHY_MISMATCH, phy_mismatch, {"{dfi_init_start, dfi_frequency, dfi_phyupd_ack} = ", bit_string(phy_controls, 3),
                                       ", expected ", bit_string(phy_expected, 3)});
  endfunction

  always @(east_commands or phy_controls or fab_req_ready or fab_crd_valid) begin
    #0;
    check_outputs();
  end

  initial begin
    forever begin
      #(SAMPLE_NS);
      check_outputs();
    end
  end

  // clk_sch restart and activity after each release
  bit edge_wait = 0;
  bit counting = 0;
  realtime release_time;
  realtime first_edge_time;
  int row_commands;
  bit ready_seen;
  realtime ready_time;
  int sch_failures = 0;
  int sequence_failures = 0;

  always @(posedge dut.clk_sch) begin
    if (edge_wait) begin
      edge_wait = 0;
      first_edge_time = $realtime;
      counting = 1;
    end else if (counting) begin
      row_commands += (row_p0.op != ROW_NOP) + (row_p1.op != ROW_NOP);
    end
  end

  always @(posedge clk_fab) begin
    if (counting && fab_req_ready === 1'b1 && !ready_seen) begin
      ready_seen = 1;
      ready_time = $realtime;
    end
  end

  // clk_sch reset at its minimum length
  task automatic reset_sch(input string name);
    realtime edge_limit;
    rst_sch_n = 0;
    phy_on = 0;
    #(RESET_SCH_MIN_NS);
    rst_sch_n = 1;
    release_time = $realtime;
    phy_expected = {1'b0, strap_rate_lo, 1'b0};
    row_commands = 0;
    ready_seen = 0;
    counting = 0;
    edge_wait = 1;
    $fdisplay(report_file, "%s, strap_rate_lo %0b, rst_sch_n released at %0.3f ns", name, strap_rate_lo, release_time);
    #0.001;
    phy_on = 1;

    edge_limit = FIRST_EDGE_PERIODS * (strap_rate_lo ? PERIOD_B : PERIOD_A);
    #(edge_limit);
    if (!counting) begin
      sch_failures++;
      $fdisplay(report_file, "  no clk_sch edge within %0.2f ns of the release", edge_limit);
      return;
    end

    repeat (CHECK_CYCLES) @(posedge dut.clk_sch);
    counting = 0;
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      close_fault(kind);
    end
    $fdisplay(report_file, "  first clk_sch edge %0.3f ns after the release", first_edge_time - release_time);
    $fdisplay(report_file, "  checked until %0.3f ns, %0d clk_sch cycles after the first edge", $realtime, CHECK_CYCLES);
    $fdisplay(report_file, "  row commands %0d", row_commands);
    if (ready_seen) begin
      $fdisplay(report_file, "  fab_req_ready first high at %0.3f ns", ready_time);
    end else begin
      sequence_failures++;
      $fdisplay(report_file, "  fab_req_ready stayed low, so the post-reset sequence did not finish");
    end
  endtask

  string report_name;

  initial begin
    if (!$value$plusargs("report=%s", report_name)) begin
      report_name = "four_state.rpt";
    end
    report_file = $fopen(report_name, "w");
    if (report_file == 0) begin
      $display("FAIL four_state - cannot write %s", report_name);
      $finish;
    end
    $fdisplay(report_file, "row and column ops, tag valids  known from the first fall of rst_sch_n");
    $fdisplay(report_file, "fab_req_ready                   known from the first fall of either pin");
    $fdisplay(report_file, "fab_crd_valid                   known from the fourth clk_fab edge after the first fall");
    $fdisplay(report_file, "dfi_init_start, dfi_phyupd_ack  0 whenever rst_sch_n is high, from its first release");
    $fdisplay(report_file, "dfi_frequency                   the strap value of the last rst_sch_n release, likewise");
    $fdisplay(report_file, "");

    // both resets from an unknown state, each at its minimum length
    #(RESET_START_NS);
    rst_fab_n = 0;
    fork
      begin
        #0.001;
        east_commands_on = 1;
        ready_on = 1;
        repeat (CREDIT_IDLE_EDGES) @(posedge clk_fab);
        #0.001;
        credit_on = 1;
      end
      begin
        #(RESET_FAB_MIN_NS);
        rst_fab_n = 1;
      end
    join_none
    reset_sch("both resets");

    // clk_sch reset alone, into the other rate, so that dfi_frequency has to
    // leave the value it held
    strap_rate_lo = 1;
    #(STRAP_SETUP_NS);
    reset_sch("rst_sch_n alone");

    finished = 1;
    $fdisplay(report_file, "");
    $fdisplay(report_file, "samples with an unknown control output %0d", unknown_samples);
    $fdisplay(report_file, "samples with a PHY control off its reset value %0d", mismatch_samples);
    $fclose(report_file);
    if (unknown_samples == 0 && mismatch_samples == 0 && sch_failures == 0 && sequence_failures == 0) begin
      $display("PASS four_state 0 unknown, 0 PHY control mismatches after 2 resets of %0d clk_sch cycles", CHECK_CYCLES);
    end else begin
      $display("FAIL four_state %0d unknown, %0d PHY control mismatches, %0d clk_sch restarts and %0d sequences missing, see %s",
               unknown_samples, mismatch_samples, sch_failures, sequence_failures, report_name);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL four_state - not finished after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

endmodule
