// Refresh flush count of the design against the flush_left mutant of PC0
module refresh_flush_proof
  import pcs_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic strap_rate_lo,
  input logic init_complete,
  input logic phyupd_req,
  input logic open_a,
  input logic open_b,
  input logic rate_write,
  input logic rate_write_lo,
  input logic [7:0] t_ras,
  input logic [7:0] t_wtp,
  input logic [9:0] t_rfcpb,
  input logic [11:0] t_xs,
  input logic [15:0] data_drain,
  input logic maint_done,
  input logic second_half_pending,
  input logic old_epoch_live,
  input logic old_column,
  input logic pipe_busy,
  input logic fab_clean,
  input logic reset_done,
  input logic [11:0] t_refipb,
  input logic [3:0] ref_limit,
  input logic [NUM_PC-1:0] ref_issued
);

  logic refresh_run;
  logic refresh_flush;
  logic refresh_flush_done;
  logic [NUM_PC-1:0] flush_done;

  pcs_rate_ctrl u_rate_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .strap_rate_lo(strap_rate_lo),
    .init_complete(init_complete),
    .phyupd_req(phyupd_req),
    .open_a(open_a),
    .open_b(open_b),
    .rate_write(rate_write),
    .rate_write_lo(rate_write_lo),
    .rate_busy(),
    .open_lo(),
    .t_ras(t_ras),
    .t_wtp(t_wtp),
    .t_rfcpb(t_rfcpb),
    .t_xs(t_xs),
    .data_drain(data_drain),
    .hold_new(),
    .hold_all(),
    .maint_valid(),
    .maint_op(),
    .maint_done(maint_done),
    .refresh_run(refresh_run),
    .refresh_flush(refresh_flush),
    .refresh_flush_done(refresh_flush_done),
    .second_half_pending(second_half_pending),
    .old_epoch_live(old_epoch_live),
    .old_column(old_column),
    .pipe_busy(pipe_busy),
    .fab_clean(fab_clean),
    .fab_echo(),
    .epoch(),
    .sched_open(),
    .reset_request(),
    .reset_done(reset_done),
    .select_lo(),
    .dfi_init_start(),
    .dfi_frequency(),
    .dfi_phyupd_ack(),
    .status()
  );

  for (genvar pc = 0; pc < NUM_PC; pc++) begin : g_pc
    pcs_refresh u_refresh (
      .clk(clk),
      .rst_n(rst_n),
      .t_refipb(t_refipb),
      .ref_limit(ref_limit),
      .refresh_run(refresh_run),
      .refresh_flush(refresh_flush),
      .ref_issued(ref_issued[pc]),
      .ref_want(),
      .ref_urgent(),
      .flush_done(flush_done[pc])
    );
  end

  // The block joins the sequencer and the refresh units this way, on one clk_sch and one
  // reset. What the rest of the block drives is left free, which covers every input it gives.
  assign refresh_flush_done = &flush_done;

  // PC0 with the mutant, on PC0's inputs
  logic [BANKS_PER_PC-1:0] shadow_want;
  logic shadow_urgent;
  logic shadow_done;

  pcs_refresh #(.FLUSH_HELD(1'b1)) u_shadow (
    .clk(clk),
    .rst_n(rst_n),
    .t_refipb(t_refipb),
    .ref_limit(ref_limit),
    .refresh_run(refresh_run),
    .refresh_flush(refresh_flush),
    .ref_issued(ref_issued[0]),
    .ref_want(shadow_want),
    .ref_urgent(shadow_urgent),
    .flush_done(shadow_done)
  );

  // first edge resets, from any start state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // no flush refreshes left outside the flush
  always_comb begin
    if (started && !refresh_flush) begin
      assert (g_pc[0].u_refresh.flush_left == '0);
      assert (g_pc[1].u_refresh.flush_left == '0);
    end
  end

  // mutant state and outputs follow the design
  always_comb begin
    if (started) begin
      assert (u_shadow.interval_count == g_pc[0].u_refresh.interval_count);
      assert (u_shadow.owed == g_pc[0].u_refresh.owed);
      assert (u_shadow.target == g_pc[0].u_refresh.target);
      assert (u_shadow.flush_started == g_pc[0].u_refresh.flush_started);
      assert (u_shadow.flush_left == g_pc[0].u_refresh.flush_left);
      assert (shadow_want == g_pc[0].u_refresh.ref_want);
      assert (shadow_urgent == g_pc[0].u_refresh.ref_urgent);
      assert (shadow_done == flush_done[0]);
    end
  end

endmodule
