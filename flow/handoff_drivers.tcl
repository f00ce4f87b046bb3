# Setup slack at the reset and strap pins with other drivers than the
# block's BUFx4, in the block and in a top with the model
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set ports $::env(HANDOFF_DRIVER_PORTS)
set drivers $::env(HANDOFF_DRIVERS)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111

switch -- $corner {
  slow { set libs $::env(SLOW_LIBS) }
  fast { set libs $::env(FAST_LIBS) }
  default { utl::error HOF 1 "Corner $corner is neither slow nor fast." }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# block as the model's writer times it
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
set mode_sdc [open $::env(SDC_DIR)/$mode.sdc]
if { [regexp -line {^set idle_source_pin (\S+)$} [read $mode_sdc] -> idle_pin] } {
  set_case_analysis 0 [get_pins $idle_pin]
}
close $mode_sdc
read_spef $::env(HANDOFF_SPEF)
source $::env(HANDOFF_DERATE)
set common [open $::env(SDC_DIR)/common.tcl]
if { ![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} [read $common] -> block_driver driver_pin] } {
  utl::error HOF 10 "No set_driving_cell on all inputs in $::env(SDC_DIR)/common.tcl."
}
close $common
set_driving_cell -lib_cell $block_driver -pin $driver_pin [all_inputs]

proc port_slacks { ports } {
  sta::find_timing
  set slacks {}
  foreach port $ports {
    set slack [get_property [get_ports $port] slack_max]
    if { ![string is double -strict $slack] || abs($slack) > 1e9 } {
      utl::error HOF 20 "No setup slack at $port."
    }
    lappend slacks $slack
  }
  return $slacks
}

set block {}
foreach driver $drivers {
  set_driving_cell -lib_cell $driver -pin $driver_pin [get_ports $ports]
  dict set block $driver [port_slacks $ports]
}

# top with the model, as the comparison builds it
set probe $::env(HANDOFF_OUT).probe
file mkdir $probe
array set width {}
array set direction {}
foreach port [get_ports *] {
  if { [get_property $port direction] ni {input output} } {
    continue
  }
  set name [get_full_name $port]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set width($name) [expr { max([info exists width($name)] ? $width($name) : -1, $index) }]
  set direction($name) [get_property $port direction]
}
set file [open $probe/top.v w]
puts $file "module top ([join [lsort [array names width]] {, }]);"
set connections {}
foreach name [lsort [array names width]] {
  set range [expr { $width($name) < 0 ? {} : "\[$width($name):0\] " }]
  puts $file "  $direction($name) $range$name;"
  lappend connections ".$name\($name\)"
}
puts $file "  $::env(DESIGN) u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

set file [open $probe/probe.tcl w]
puts $file "read_liberty [lsearch -inline $libs *INVBUF_RVT*]"
puts $file "read_liberty -max $::env(HANDOFF_LIB)"
puts $file "read_liberty -min $::env(HANDOFF_EARLY_LIB)"
puts $file "read_verilog $probe/top.v"
puts $file "link_design top"
puts $file "read_sdc $::env(HANDOFF_SDC)"
puts $file "set_driving_cell -lib_cell $block_driver -pin $driver_pin \[all_inputs\]"
puts $file "set_timing_derate -early 0.95"
puts $file "set_timing_derate -late 1.05"
puts $file "sta::set_analysis_type_cmd on_chip_variation"
puts $file "sta::set_recovery_removal_checks_enabled 1"
puts $file [list set ports $ports]
puts $file "set file \[open $probe/slacks.txt w\]"
foreach driver $drivers {
  puts $file "set_driving_cell -lib_cell $driver -pin $driver_pin \[get_ports \$ports\]"
  puts $file "sta::find_timing"
  puts $file "puts \$file \[list $driver \[lmap port \$ports { get_property \[get_ports \$port\] slack_max }\]\]"
}
puts $file "close \$file"
close $file
exec sta -no_init -no_splash -exit $probe/probe.tcl > $probe/probe.log 2>@1
set file [open $probe/slacks.txt]
set top [read $file]
close $file
file delete -force $probe

# One line a port and driver, in ps. The model error is the top's slack
# less the block's, so a positive one reads better than the block.
set file [open $::env(HANDOFF_OUT) w]
puts $file "# $mode $corner, setup slack with another driver on the port alone: written by flow/handoff_drivers.tcl"
puts $file "# port driver block_ps top_ps model_error_ps error_change_ps"
set reference [lsearch -exact $drivers $block_driver]
if { $reference < 0 } {
  utl::error HOF 21 "The block's driver $block_driver is not among the drivers."
}
set position 0
foreach port $ports {
  set base [expr { [lindex [dict get $top $block_driver] $position] - [lindex [dict get $block $block_driver] $position] }]
  foreach driver $drivers {
    set ours [lindex [dict get $block $driver] $position]
    set theirs [lindex [dict get $top $driver] $position]
    if { ![string is double -strict $theirs] || abs($theirs) > 1e9 } {
      utl::error HOF 22 "No setup slack at $port in the top with $driver."
    }
    set error [expr { $theirs - $ours }]
    puts $file [format "%s %s %.3f %.3f %+.3f %+.3f" $port $driver $ours $theirs $error [expr { $error - $base }]]
  }
  incr position
}
close $file
