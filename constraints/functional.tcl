# Angora-PCS functional constraints, for either rate
#
# Set by the mode's SDC: sch_master (the PHY clock that clk_sch follows),
# idle_source_pin (the clock switch's OR input of the other PHY clock),
# east_output_delay and east_input_delay (ps, from the clock at the east pins).

# clocks
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name clk_hbm_a -period 1250 [get_ports clk_hbm_a]
create_clock -name clk_hbm_b -period 1666.667 [get_ports clk_hbm_b]

# clk_sch is the clock switch output, which follows the open PHY clock.
create_generated_clock -name clk_sch -source [get_ports $sch_master] -master_clock $sch_master -divide_by 1 -combinational [get_pins u_clock_switch.u_test_mux/Y]

# Test mode is off, so both test muxes pass the functional clocks and scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The switch has closed the other PHY clock, whose gated clock rests low at the OR.
set_case_analysis 0 [get_pins $idle_source_pin]

# The scan clock and scan inputs rest low outside shift.
set_case_analysis 0 [get_ports clk_scan]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] common.tcl]

# Before the tree, clk_sch carries the specification's 350 ps insertion limit,
# because the east ports count from the clock at the pins.
if {!$tree_built} {
  set_clock_latency 350 [get_clocks clk_sch]
}

source /opt/signoff/sdc.tcl

# clk_fab: west request link and credits, from the mean clock arrival at the port registers
set fab_inputs [get_ports {fab_req_valid fab_req_data[*]}]
set fab_outputs [get_ports {fab_req_ready fab_crd_valid fab_crd_data[*]}]
set west [at_mean_arrival clk_fab]
set_input_delay {*}$west -max 400 $fab_inputs
set_input_delay {*}$west -min 0 $fab_inputs
set_output_delay {*}$west -max 400 $fab_outputs
set_output_delay {*}$west -min -40 $fab_outputs

# clk_sch: east PHY command, tag and status ports, from the PHY clock at its pin
set dfi_outputs [get_ports {dfi_row_p0[*] dfi_row_p1[*] dfi_col_p0[*] dfi_col_p1[*] dfi_init_start dfi_frequency dfi_phyupd_ack}]
set dp_outputs [get_ports {dp_tag_p0[*] dp_tag_p1[*]}]
set dfi_inputs [get_ports {dfi_init_complete dfi_phyupd_req}]
set_output_delay -clock $sch_master -max $east_output_delay $dfi_outputs
set_output_delay -clock $sch_master -min -40 $dfi_outputs
set_output_delay -clock $sch_master -max $east_output_delay $dp_outputs
set_output_delay -clock $sch_master -min -40 $dp_outputs
set_input_delay -clock $sch_master -max $east_input_delay $dfi_inputs
set_input_delay -clock $sch_master -min 0 $dfi_inputs

# clk_sch: scan outputs follow the last flop of each chain, and keep the
# shift budget
set south [at_mean_arrival clk_sch]
set_output_delay {*}$south -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$south -min 0 [get_ports {scan_out[*]}]

# Between clk_fab and clk_sch only Gray pointers and reset flags into two-flop
# synchronizers, and FIFO words read after their pointer has passed one, cross.
# The bound keeps the pointer bits within one clk_fab cycle of each other and
# every word ahead of its pointer, and no hold check applies.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_sch]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_sch]
# Same crossing, from the credit FIFO's write side and the clk_sch flags
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_sch] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_sch] -to [get_clocks clk_fab]

source [file join [file dirname [info script]] crossings.tcl]
