# Worst setup and hold slack at every port of the routed block, timed as
# sign-off times it: one corner, its extraction, the mode's own SDC
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

switch -- $corner {
  slow { set libs $::env(SLOW_LIBS); set signoff_corner SS }
  fast { set libs $::env(FAST_LIBS); set signoff_corner FF }
  default { utl::error HOF 1 "Corner $corner is neither slow nor fast." }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

proc read_extraction {} {
  set spef $::env(HANDOFF_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_extraction

# mode constraints as sign-off reads them
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_ROLE $corner SIGNOFF_CORNER $signoff_corner] {
  set ::$name $value
  set ::env($name) $value
}
uplevel #0 [list source $::env(SDC_DIR)/$mode.sdc]
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals before its loads were final, so the
# extraction is read again, as sign-off does.
read_extraction

source [file join [file dirname [info script]] handoff_port_slack.tcl]
write_port_slacks $::env(HANDOFF_OUT) "block $mode $corner: [file tail $::env(HANDOFF_ODB)], [file tail $::env(HANDOFF_SPEF)], $mode.sdc"
