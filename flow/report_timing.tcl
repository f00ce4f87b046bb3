# Timing of one mode, after placement or after the clock tree
source flow/load.tcl
read_checkpoint
if { [info exists ::env(TREE_BUILT)] } {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
check_constrained
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(TREE_BUILT)] } {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}
estimate_parasitics -placement
write_timing_report $stage_dir/timing_$::env(MODE).rpt $::env(MODE)
