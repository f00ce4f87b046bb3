# Hold repair in scan_shift, after the functional repair: the chains, and the
# scan ports to and from them
source flow/load.tcl
read_checkpoint
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/scan_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
write_timing_report $stage_dir/timing_before.rpt $constraints_name

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
elapsed "hold repair"

finish_repair
