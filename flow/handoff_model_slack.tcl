# Worst setup and hold slack at every port of one Liberty model, timed as
# the integrator times the block: the model and the abstract as one instance
# in a top that brings every pin out to a port of the same name, with the
# mode's port-only SDC
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN)
suppress_message STA 1212

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty -max $::env(HANDOFF_LIB)
read_liberty -min $::env(HANDOFF_EARLY_LIB)

# The top drives its inputs with the cell that the block's constraints name,
# so the driver's library of this corner is read too.
set common [open $::env(SDC_DIR)/common.tcl]
set text [read $common]
close $common
if { ![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} $text -> driver driver_pin] } {
  utl::error HOF 4 "No set_driving_cell on all inputs in $::env(SDC_DIR)/common.tcl."
}
switch -- $corner {
  slow { set libs $::env(SLOW_LIBS) }
  fast { set libs $::env(FAST_LIBS) }
  default { utl::error HOF 1 "Corner $corner is neither slow nor fast." }
}
foreach lib $libs {
  if { [string match *INVBUF_RVT* $lib] } {
    read_liberty $lib
  }
}

# top from the abstract's signal pins
set master [[ord::get_db] findMaster $design]
if { $master == "NULL" } {
  utl::error HOF 2 "No macro $design in $::env(HANDOFF_LEF)."
}
array set width {}
array set direction {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set width($name) [expr { max([info exists width($name)] ? $width($name) : -1, $index) }]
  set direction($name) [string tolower [$mterm getIoType]]
}

set top ${design}_top
set verilog [file rootname $::env(HANDOFF_OUT)].v
set file [open $verilog w]
puts $file "// $design alone in a top, for its model's port timing: written by flow/handoff_model_slack.tcl"
puts $file "module $top ([join [lsort [array names width]] {, }]);"
set connections {}
foreach name [lsort [array names width]] {
  set range [expr { $width($name) < 0 ? {} : "\[$width($name):0\] " }]
  puts $file "  $direction($name) $range$name;"
  lappend connections ".$name\($name\)"
}
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $verilog
link_design $top

# Every signal pin of the abstract must have a port in the model and back,
# and the abstract's supply pins must be the pg_pins of both models.
set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies [$mterm getName]
  }
}
set model_pins [llength [get_pins u_block/*]]
set abstract_pins 0
foreach name [array names width] {
  incr abstract_pins [expr { $width($name) < 0 ? 1 : $width($name) + 1 }]
}
if { $model_pins != $abstract_pins } {
  utl::error HOF 3 "The model has $model_pins signal pins and the abstract $abstract_pins."
}
set models [get_lib_cells */$design]
if { [llength $models] != 2 } {
  utl::error HOF 18 "[llength $models] models of $design are loaded, not the late and the early one."
}
foreach cell $models {
  set ports [$cell liberty_port_iterator]
  set supply_pins {}
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_pwr_gnd] } {
      lappend supply_pins [get_name $port]
    }
  }
  $ports finish
  if { [lsort $supply_pins] ne [lsort $supplies] } {
    utl::error HOF 19 "[get_full_name $cell] has supply pins {$supply_pins}, the abstract {$supplies}."
  }
}

read_sdc $::env(HANDOFF_SDC)
set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]

# The port-only SDC leaves the derates to the chip, which takes the block's
# 5% on every cell, the model included.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file join [file dirname [info script]] handoff_port_slack.tcl]
write_port_slacks $::env(HANDOFF_OUT) "model $mode $corner: [file tail $::env(HANDOFF_LIB)] and [file tail $::env(HANDOFF_EARLY_LIB)], [file tail $::env(HANDOFF_LEF)], [file tail $::env(HANDOFF_SDC)]"
