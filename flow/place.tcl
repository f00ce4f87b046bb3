# Placement: port buffers, global placement, scan chains, repair, legalization
source flow/load.tcl
read_checkpoint
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Synthesis buffer chains fix the shape of the reset and select trees before
# anything is placed, so they go, and repair_design rebuilds them from the
# placement.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(BUFFER_CELL) 0]

# global placement
set options {}
if { $::env(PLACE_TIMING_DRIVEN) } {
  lappend options -timing_driven
}
if { $::env(PLACE_ROUTABILITY_DRIVEN) } {
  lappend options -routability_driven
}
if { $::env(PLACE_GUIDE) } {
  source flow/place_guide.tcl
  lappend options -skip_initial_place
}
global_placement -density $::env(PLACE_DENSITY) {*}$options
elapsed "global placement"

if { $::env(PLACE_GUIDE) } {
  foreach inst $pinned {
    $inst setPlacementStatus PLACED
  }
}
source flow/scan_stitch.tcl
elapsed "scan chains"

# repair
set tie_lo [lindex $::env(TIE_LO) 0]
set tie_hi [lindex $::env(TIE_HI) 0]
repair_tie_fanout -separation 4 [get_lib_pins */$tie_lo/[lindex $::env(TIE_LO) 1]]
repair_tie_fanout -separation 4 [get_lib_pins */$tie_hi/[lindex $::env(TIE_HI) 1]]
estimate_parasitics -placement

# The functional SDC holds the test controls at 0, and the resizer leaves a
# constant net alone, so scan_en (one load on every scan flop) and the clk_scan
# wire to the clock switch at the east edge would stay unbuffered. They are
# freed for repair_design only.
set test_controls [get_ports {scan_en test_mode clk_scan}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
elapsed "repair_design"
if { $::env(PLACE_REPAIR_TIMING) } {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  elapsed "repair_timing"
}

# legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
elapsed "detailed placement"
estimate_parasitics -placement

# stage checks
check_supply
check_macros
check_constrained

# reports
report_area
puts [format "slvt %.1f%% of cells" [slvt_share]]
write_timing_report $stage_dir/timing_flow.rpt [file rootname [file tail $::env(FLOW_SDC)]]
write_checkpoint
