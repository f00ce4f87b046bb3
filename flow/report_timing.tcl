# Placed timing of one mode
source flow/load.tcl
read_checkpoint
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_report $stage_dir/timing_$::env(MODE).rpt $::env(MODE)
