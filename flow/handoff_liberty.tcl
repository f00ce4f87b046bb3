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

# The block as sign-off times it at its ports: its derates, and its driver
# on every input, the clock ports included
source $::env(HANDOFF_DERATE)
set common [open $::env(SDC_DIR)/common.tcl]
if { ![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} [read $common] -> driver driver_pin] } {
  utl::error HOF 10 "No set_driving_cell on all inputs in $::env(SDC_DIR)/common.tcl."
}
close $common
set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]

proc port_timing {} {
  sta::find_timing
  set timing {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    if { $direction ni {input output} || [sta::is_clock_src $pin] } {
      continue
    }
    set property [expr { $direction eq "input" ? "slack" : "arrival" }]
    foreach side {max min} {
      foreach edge {rise fall} {
        set value [get_property $pin ${property}_${side}_$edge]
        if { [string is double -strict $value] && abs($value) < 1e9 } {
          dict set timing [get_full_name $port] $side $edge $value
        }
      }
    }
  }
  return $timing
}
set block [port_timing]

# The same in a small top in OpenSTA: the raw model as one instance, the
# port-only SDC, the block's driver on every input and the block's global
# derates on the model's arcs, as the chip will time it. The top's driver
# sees each model pin as one lumped capacitance, where in the block it
# drives the extracted net, whose resistance hides part of the far end, and
# the model's arcs start from the SDC's ideal input ramp. Both miss the
# block's timing behind a long net, at the reset and strap pins and at the
# clock pins alike (the early clk_scan arrival came out 2.3 ps late).
set derate_file [open $::env(HANDOFF_DERATE)]
set global_derates [lsearch -all -inline -not -regexp [split [read $derate_file] \n] {get_|^#|^\s*$}]
close $derate_file
array set chip_derate {}
foreach command $global_derates {
  if { [regexp {^set_timing_derate -(early|late) (\S+)$} $command -> side value] } {
    set chip_derate($side) $value
  }
}
if { ![info exists chip_derate(early)] || ![info exists chip_derate(late)] } {
  utl::error HOF 12 "No global early and late derate in $::env(HANDOFF_DERATE)."
}

set probe $::env(HANDOFF_OUT).probe
file mkdir $probe
array set width {}
array set direction {}
foreach port [get_ports *] {
  if { [get_property $port direction] ni {input output} } {
    continue
  }
  set port_name [get_full_name $port]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $port_name -> port_name index
  set width($port_name) [expr { max([info exists width($port_name)] ? $width($port_name) : -1, $index) }]
  set direction($port_name) [get_property $port direction]
}
set file [open $probe/top.v w]
puts $file "module top ([join [lsort [array names width]] {, }]);"
set connections {}
foreach port_name [lsort [array names width]] {
  set range [expr { $width($port_name) < 0 ? {} : "\[$width($port_name):0\] " }]
  puts $file "  $direction($port_name) $range$port_name;"
  lappend connections ".$port_name\($port_name\)"
}
puts $file "  $::env(DESIGN) u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

set file [open $probe/probe.tcl w]
puts $file "read_liberty [lsearch -inline $libs *INVBUF_RVT*]"
puts $file "read_liberty $raw"
puts $file "read_verilog $probe/top.v"
puts $file "link_design top"
puts $file "read_sdc $::env(HANDOFF_SDC)"
puts $file "set_driving_cell -lib_cell $driver -pin $driver_pin \[all_inputs\]"
puts $file [join $global_derates \n]
puts $file "sta::set_analysis_type_cmd on_chip_variation"
puts $file "sta::set_recovery_removal_checks_enabled 1"
puts $file "proc port_timing [list {} [info body port_timing]]"
puts $file "set file \[open $probe/timing.txt w\]"
puts $file "puts \$file \[port_timing\]"
puts $file "close \$file"
close $file
exec sta -no_init -no_splash -exit $probe/probe.tcl > $probe/probe.log 2>@1
set file [open $probe/timing.txt]
set top [read $file]
close $file
file delete -force $probe

set file [open $raw]
set lines [split [read $file] \n]
close $file
file delete $raw

# Each setup and hold check at an input is moved by what the top's slack
# has over the block's, edge by edge. A check nets the data path against
# the clock path inside, which a derate at the top can't split, so the
# block's derates and drivers go into the check. Each clock-to-output table
# is moved so that the top, with its derate, meets the block's late arrival
# at the port, and in the model for early analysis (hold) its early
# arrival. An output timed from several clocks keeps the spread of its
# tables.
# OpenSTA keeps times in single-precision floats, which resolve about 1 fs
# at scan_shift's 10 ns period, so a model fitted exactly still read up to
# 3 fs better than the block at some ports. Every slack at the top is
# therefore moved by a further margin to the pessimistic side.
set margin $::env(HANDOFF_MARGIN_PS)
set check_side {setup_rising max setup_falling max recovery_rising max recovery_falling max
  hold_rising min hold_falling min removal_rising min removal_falling min}
set pin {}
set check {}
set delay 0
set edge {}
set moved 0
set largest_check 0.0
set shifted 0
set largest_late 0.0
set largest_early 0.0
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
    if { [dict exists $block $pin $check $edge] } {
      if { ![dict exists $top $pin $check $edge] } {
        utl::error HOF 11 "No $check slack at $pin in the top, where the block has one."
      }
      set shift [expr { [dict get $top $pin $check $edge] - [dict get $block $pin $check $edge] + $margin }]
      set line "$head[format %.5f [expr { $value + $shift }]]$tail"
      set early_line $line
      incr moved
      set largest_check [expr { max($largest_check, abs($shift)) }]
    }
  } elseif { $delay && $edge ne {} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail] } {
    foreach side {max min} {
      if { ![dict exists $block $pin $side $edge] || ![dict exists $top $pin $side $edge] } {
        utl::error HOF 7 "No $side arrival at $pin in the block or in the top."
      }
    }
    set late [expr { ([dict get $block $pin max $edge] - [dict get $top $pin max $edge] + $margin) / $chip_derate(late) }]
    set early [expr { ([dict get $block $pin min $edge] - [dict get $top $pin min $edge] - $margin) / $chip_derate(early) }]
    set numbers [lmap number [split $text ,] { string trim $number }]
    set line "$head[join [lmap number $numbers { format %.5f [expr { $number + $late }] }] ,]$tail"
    set early_line "$head[join [lmap number $numbers { format %.5f [expr { $number + $early }] }] ,]$tail"
    incr shifted
    set largest_late [expr { max($largest_late, abs($late)) }]
    set largest_early [expr { max($largest_early, abs($early)) }]
  }
  lappend output $line
  lappend early_output $early_line
}

# Supply pins
# The model writer lists the block's supply terminals as plain inputs. They
# become pg_pins with the library's nominal voltage, and every signal pin
# names them, as the kit's cells do.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type in {POWER GROUND} } {
    dict set supplies [$bterm getName] $type
  }
}
set power [lsort [dict keys [dict filter $supplies value POWER]]]
set ground [lsort [dict keys [dict filter $supplies value GROUND]]]
if { [llength $power] != 1 || [llength $ground] != 1 } {
  utl::error HOF 15 "The block has [llength $power] power and [llength $ground] ground terminals, not one each."
}
if { ![regexp -line {^\s*nom_voltage\s*:\s*(\S+);} [join $output \n] -> voltage] } {
  utl::error HOF 16 "No nom_voltage in the model."
}

proc supply_pins { lines power ground voltage } {
  set result {}
  set skip 0
  set signal 0
  set found {}
  foreach line $lines {
    if { $skip } {
      if { [regexp {^\s*\}\s*$} $line] } {
        set skip 0
      }
      continue
    }
    if { [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && $name in [list $power $ground] } {
      set type [expr { $name eq $power ? "primary_power" : "primary_ground" }]
      lappend result "${indent}pg_pin(\"$name\") \{" "$indent  voltage_name : \"$name\";" "$indent  pg_type : $type;" "$indent\}"
      lappend found $name
      set skip 1
      continue
    }
    lappend result $line
    if { [regexp {^\s*nom_voltage\s*:} $line] } {
      lappend result "  voltage_map ($power, $voltage);" "  voltage_map ($ground, 0);"
    } elseif { [regexp {^\s*pin\(} $line] } {
      set signal 1
    } elseif { $signal && [regexp {^(\s*)direction : } $line -> indent] } {
      lappend result "${indent}related_power_pin : \"$power\";" "${indent}related_ground_pin : \"$ground\";"
      set signal 0
    }
  }
  if { [lsort $found] ne [lsort [list $power $ground]] } {
    utl::error HOF 17 "The model lists [llength $found] of the supply pins $power and $ground."
  }
  return $result
}
set output [supply_pins $output [lindex $power 0] [lindex $ground 0] $voltage]
set early_output [supply_pins $early_output [lindex $power 0] [lindex $ground 0] $voltage]

set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [join $output \n]
close $file
set file [open $::env(HANDOFF_EARLY_OUT) w]
puts -nonewline $file [string map [list "library ($name)" "library (${name}_early)"] [join $early_output \n]]
close $file
puts [format "handoff_liberty: %s %s: %d check values moved to the block's slack with its derates and drivers, by up to %.2f ps" $mode $corner $moved $largest_check]
puts [format "handoff_liberty: %s %s: %d clock-to-output tables moved to the block's late arrival by up to %.2f ps, and to its early arrival by up to %.2f ps in %s" $mode $corner $shifted $largest_late $largest_early [file tail $::env(HANDOFF_EARLY_OUT)]]
puts "handoff_liberty: $mode $corner: $power and $ground as supply pins at $voltage V, a margin of $margin ps on every slack"
