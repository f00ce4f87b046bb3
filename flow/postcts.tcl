# Timing repair against the built tree in func_hi, with the constraints read
# as sign-off reads them after the tree. func_lo has the same paths with a
# longer period and looser east budgets, so func_hi covers its repair.
source flow/load.tcl
read_checkpoint
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
write_timing_report $stage_dir/timing_before.rpt $constraints_name

# The pin-side channels are free from here on, for hold buffers at the macro
# inputs.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp
elapsed "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
elapsed "hold repair"

finish_repair
