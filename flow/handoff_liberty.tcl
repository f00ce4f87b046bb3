# Liberty timing model of one mode at one corner, with only that corner's
# views loaded, so that the fast model gets the fast clock-to-output
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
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
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# The port-only SDC can't hold the clock switch's setting, so the mode's
# closed PHY clock is stopped at the switch here, as the mode's SDC does.
# A model written from the mode's SDC itself loses the east arcs, which are
# timed from clk_sch, a clock generated inside the block.
set mode_sdc [open $::env(SDC_DIR)/$mode.sdc]
set text [read $mode_sdc]
close $mode_sdc
if { [regexp -line {^set idle_source_pin (\S+)$} $text -> idle_pin] } {
  set_case_analysis 0 [get_pins $idle_pin]
}

set name $::env(DESIGN)_${mode}_$corner
set raw $::env(HANDOFF_OUT).raw
write_timing_model -library_name $name -cell_name $::env(DESIGN) $raw

# The model was written without the port loads, and the timer keeps each
# net's reduced parasitics from then on, so the extraction is read again
# before the block is timed with its loads.
read_spef $::env(HANDOFF_SPEF)

# The model's delay arcs stay as they are, and the chip derates them like
# any cell. A setup or hold check at an input, however, nets the data path
# against the clock path inside, which a derate at the top can't split.
# Each check is moved by what the block's own derates take from that
# input's slack, edge by edge, so the top sees the block's slack.
proc input_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    if { [get_property $port direction] ne "input" } {
      continue
    }
    set pin [sta::get_port_pin $port]
    if { [sta::is_clock_src $pin] } {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] $side $edge [get_property $pin slack_${side}_$edge]
      }
    }
  }
  return $slacks
}
set plain [input_slacks]

# A clock-to-output table is the driver's delay at each load on top of the
# arrival without the port's load, so the wire's share of that load is lost.
# Each table is moved to meet the port's late arrival at the load of the
# port-only SDC, and the model for early analysis (hold) has it moved to the
# early arrival instead. An output timed from several clocks keeps the
# spread of its tables.
set arrivals {}
foreach port [get_ports *] {
  if { [get_property $port direction] ne "output" } {
    continue
  }
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if { [string is double -strict $arrival] && abs($arrival) < 1e9 } {
        dict set arrivals [get_full_name $port] $edge $side $arrival
      }
    }
  }
}

set sdc [open $::env(HANDOFF_SDC)]
set loads {}
foreach {match load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} [read $sdc]] {
  dict set loads $port $load
}
close $sdc

proc table_value { axis values load } {
  set last [expr { [llength $axis] - 1 }]
  set at 0
  while { $at < $last - 1 && $load > [lindex $axis $at+1] } {
    incr at
  }
  set x0 [lindex $axis $at]
  set x1 [lindex $axis $at+1]
  set y0 [lindex $values $at]
  set y1 [lindex $values $at+1]
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

source $::env(HANDOFF_DERATE)
set derated [input_slacks]

# The top's driver sees a model pin as one lumped capacitance, where in the
# block it drives the extracted net, whose resistance hides part of the far
# end. A long net inside (rst_fab_n, strap_rate_lo) makes the top slower by
# several picoseconds. Each check is therefore moved once more, by the
# driver's delay into the model's pin in a top less what the same driver
# takes from the input's slack in the block, both with the driver of the
# block's constraints and its derates. The clock ports keep their
# transitions, so that only the data driver counts.
set common [open $::env(SDC_DIR)/common.tcl]
if { ![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} [read $common] -> driver driver_pin] } {
  utl::error HOF 10 "No set_driving_cell on all inputs in $::env(SDC_DIR)/common.tcl."
}
close $common
set data_inputs [dict keys $derated]
set_driving_cell -lib_cell $driver -pin $driver_pin [get_ports $data_inputs]
set driven [input_slacks]

# driver into the model's pin, in a top in OpenSTA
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

set derate_file [open $::env(HANDOFF_DERATE)]
set global_derates [lsearch -all -inline -not -regexp [split [read $derate_file] \n] {get_|^#|^\s*$}]
close $derate_file
set file [open $probe/probe.tcl w]
puts $file "read_liberty [lsearch -inline $libs *INVBUF_RVT*]"
puts $file "read_liberty $raw"
puts $file "read_verilog $probe/top.v"
puts $file "link_design top"
puts $file "read_sdc $::env(HANDOFF_SDC)"
puts $file [join $global_derates \n]
puts $file "sta::set_analysis_type_cmd on_chip_variation"
puts $file [list set data_inputs $data_inputs]
puts $file [list set driver $driver]
puts $file [list set driver_pin $driver_pin]
puts $file [list set out $probe/delays.txt]
puts $file {proc pin_arrivals {} {
  sta::find_timing
  set arrivals {}
  foreach pin [get_pins u_block/*] {
    set port [get_property $pin lib_pin_name]
    if { $port ni $::data_inputs } {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set arrivals $port $side $edge [get_property $pin arrival_${side}_$edge]
      }
    }
  }
  return $arrivals
}
set undriven [pin_arrivals]
set_driving_cell -lib_cell $driver -pin $driver_pin [get_ports $data_inputs]
set file [open $out w]
dict for {port sides} [pin_arrivals] {
  dict for {side edges} $sides {
    dict for {edge arrival} $edges {
      set before [dict get $undriven $port $side $edge]
      if { [string is double -strict $arrival] && [string is double -strict $before] && abs($arrival) < 1e9 && abs($before) < 1e9 } {
        puts $file [list $port $side $edge [expr { $arrival - $before }]]
      }
    }
  }
}
close $file}
close $file
exec sta -no_init -no_splash -exit $probe/probe.tcl > $probe/probe.log 2>@1
set file [open $probe/delays.txt]
set lumped {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line port side edge delay
  dict set lumped $port $side $edge $delay
}
close $file
file delete -force $probe

set file [open $raw]
set lines [split [read $file] \n]
close $file
file delete $raw

proc numbers { text } {
  lmap number [split $text ,] { string trim $number }
}

# clock-to-output tables at the port's load, by output and edge
set pin_load {}
set pin {}
set delay 0
set edge {}
set axis {}
set reach {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set delay 0
  } elseif { [regexp {^\s*timing_type : (\S+);} $line -> type] } {
    set delay [expr { $type in {rising_edge falling_edge} }]
  } elseif { [regexp {^\s*capacitance : (\S+);} $line -> capacitance] } {
    dict set pin_load $pin $capacitance
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
  } elseif { [regexp {^\s*(?:rise|fall)_transition\(} $line] } {
    set edge {}
  } elseif { [regexp {^\s*index_1\("([^"]+)"\)} $line -> text] } {
    set axis [numbers $text]
  } elseif { $delay && $edge ne {} && [regexp {^\s*values\("([^"]+)"\)} $line -> text] } {
    if { ![dict exists $loads $pin] || ![dict exists $arrivals $pin $edge max] || ![dict exists $arrivals $pin $edge min] } {
      utl::error HOF 7 "No load or arrival at $pin for its clock-to-output arc."
    }
    set value [table_value $axis [numbers $text] [expr { [dict get $loads $pin] + [dict get $pin_load $pin] }]]
    if { [dict exists $reach $pin $edge] } {
      lassign [dict get $reach $pin $edge] low high
      dict set reach $pin $edge [list [expr { min($low, $value) }] [expr { max($high, $value) }]]
    } else {
      dict set reach $pin $edge [list $value $value]
    }
  }
}

set check_side {setup_rising max setup_falling max hold_rising min hold_falling min}
set pin {}
set check {}
set delay 0
set edge {}
set moved 0
set largest 0.0
set largest_drive 0.0
set shifted 0
set anchored 0.0
set output {}
set early_output {}
foreach line $lines {
  set early_line $line
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set check {}
    set delay 0
  } elseif { [regexp {^\s*timing_type : (\S+);} $line -> type] } {
    set check [expr { [dict exists $check_side $type] ? [dict get $check_side $type] : {} }]
    set delay [expr { $type in {rising_edge falling_edge} }]
  } elseif { [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge] } {
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
  } elseif { [regexp {^\s*(?:rise|fall)_transition\(} $line] } {
    set edge {}
  } elseif { $check ne {} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail] } {
    set before [dict get $plain $pin $check $edge]
    set after [dict get $derated $pin $check $edge]
    set with_driver [dict get $driven $pin $check $edge]
    if { [string is double -strict $before] && [string is double -strict $after] && abs($before) < 1e9 && abs($after) < 1e9 } {
      if { ![string is double -strict $with_driver] || abs($with_driver) > 1e9 || ![dict exists $lumped $pin $check $edge] } {
        utl::error HOF 11 "No slack at $pin with the driver in the block, or no driver delay in the top."
      }
      set top_delay [dict get $lumped $pin $check $edge]
      set drive [expr { $check eq "max" ? $after - $with_driver - $top_delay : $after - $with_driver + $top_delay }]
      set shift [expr { $before - $after + $drive }]
      set largest_drive [expr { max($largest_drive, abs($drive)) }]
      set line "$head[format %.5f [expr { $value + $shift }]]$tail"
      set early_line $line
      incr moved
      set largest [expr { max($largest, abs($shift)) }]
    }
  } elseif { $delay && $edge ne {} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail] } {
    lassign [dict get $reach $pin $edge] low high
    set late [expr { [dict get $arrivals $pin $edge max] - $high }]
    set soon [expr { [dict get $arrivals $pin $edge min] - $low }]
    set line "$head[join [lmap number [numbers $text] { format %.5f [expr { $number + $late }] }] ,]$tail"
    set early_line "$head[join [lmap number [numbers $text] { format %.5f [expr { $number + $soon }] }] ,]$tail"
    incr shifted
    set anchored [expr { max($anchored, abs($late)) }]
  }
  lappend output $line
  lappend early_output $early_line
}

set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [join $output \n]
close $file
set file [open $::env(HANDOFF_EARLY_OUT) w]
puts -nonewline $file [string map [list "library ($name)" "library (${name}_early)"] [join $early_output \n]]
close $file
puts [format "handoff_liberty: %s %s: %d check values derated as the block and driven as in the block, moved by up to %.2f ps, the driver's share up to %.2f ps" $mode $corner $moved $largest $largest_drive]
puts [format "handoff_liberty: %s %s: %d clock-to-output tables met at the port's load, moved by up to %.2f ps, and at the early arrival in %s" $mode $corner $shifted $anchored [file tail $::env(HANDOFF_EARLY_OUT)]]
