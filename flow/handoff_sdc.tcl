# Port-only SDC of one mode at one corner, for the channel integrator
#
# Generated, not kept as files beside the mode SDCs, so that every period and
# budget is written once, in the mode SDC that this reads back and cuts to ports.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1140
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

# The mode's constraints at this corner, read as sign-off reads them
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $::env(SDC_DIR)/$mode.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)
sta::find_timing

set full $out.full
write_sdc -no_timestamp $full

set file [open $full]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text

proc port_names { text } {
  set names {}
  foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $text] {
    lappend names $name
  }
  return $names
}

proc clock_pin { pin } {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $other is_register_clock] } {
      return $other
    }
  }
  return {}
}

# generated clocks off the ports, by their master
array set master {}
foreach command [split $text "\n"] {
  if { [regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^\}]+)\}\] .*\[get_pins } $command -> name source] } {
    set master($name) $source
  }
}

# common-path credit of each port
# An input budget that counts from a register's clock shares that
# register's clock path with the registers that capture the port, and
# sign-off takes the common path's pessimism off the port's slack (16.59 ps
# at scan_in[0] in scan_shift at the slow corner). Moved to the clock port,
# the budget has no common path left, so each port's credit (its worst
# slack with the removal on, less its worst slack with it off) goes into its
# own budget.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    if { [sta::is_clock_src [sta::get_port_pin $port]] } {
      continue
    }
    foreach side {max min} {
      dict set slacks [get_full_name $port] $side [get_property $port slack_$side]
    }
  }
  return $slacks
}
set with_removal [port_slacks]
sta::set_crpr_enabled 0
sta::find_timing
set without_removal [port_slacks]
sta::set_crpr_enabled 1
sta::find_timing

proc common_path_credit { port side } {
  set timed {}
  foreach slack [list [dict get $::with_removal $port $side] [dict get $::without_removal $port $side]] {
    lappend timed [expr { [string is double -strict $slack] && abs($slack) < 1e9 }]
  }
  if { $timed eq {0 0} } {
    return 0.0
  }
  if { $timed ne {1 1} } {
    utl::error HOF 8 "A $side slack at $port with common-path removal on or off only."
  }
  return [expr { [dict get $::with_removal $port $side] - [dict get $::without_removal $port $side] }]
}

set setup_uncertainty {}
set hold_uncertainty {}
foreach {match side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $text] {
  dict set ${side}_uncertainty $clock $value
}

# The clock arrival at an output's reference register at which sign-off
# captures the port, common-path credit included, from the slack and arrival
# of the worst path that a clock launches to the port, on its worse edge:
#   setup: slack = period + capture - uncertainty - budget - arrival
#   hold:  slack = arrival - capture - uncertainty + budget
# Paths under a path delay are left out, because their slack says nothing of
# the capture edge. In scan_shift the unclocked strap_rate_lo reaches
# dfi_frequency through logic under its max_delay, and that path's slack with
# the clocked path's arrival put the capture 8.9 ns early at the slow corner.
# A port that no clocked path reaches on that side keeps the register's
# arrival.
proc capture_arrival { port side budget clock register_arrival } {
  set least {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -from [all_clocks] -${edge}_to [get_ports $port] -path_delay $side \
                   -group_path_count 10 -endpoint_path_count 10] {
      if { [$end is_path_delay] } {
        continue
      }
      set slack [get_property $end slack]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      if { [string is double -strict $slack] && abs($slack) < 1e9 && ($least eq {} || $slack < [lindex $least 0]) } {
        set least [list $slack $arrival]
      }
    }
  }
  if { $least eq {} } {
    return $register_arrival
  }
  lassign $least slack arrival
  if { $side eq "max" } {
    return [expr { $slack + $arrival + $budget + [dict get $::setup_uncertainty $clock] - [get_property [get_clocks $clock] period] }]
  }
  return [expr { $arrival - $slack - [dict get $::hold_uncertainty $clock] + $budget }]
}

set kept {}
set derates {}
set moved_budgets 0
set largest_credit 0.0
set largest_capture 0.0
set moved_bounds 0
set output_moves {}
set bounds {}
array set dropped {}
foreach command [split $text "\n"] {
  set command [string trim $command]
  if { $command == {} || [string match #* $command] || [string match current_design* $command] } {
    continue
  }
  set verb [lindex [split $command] 0]

  # generated clocks by their master
  set own_clock 0
  foreach name [array names master] {
    if { [regexp "^set_(clock_uncertainty|propagated_clock|clock_latency)\\s.*(\\m|\\{)${name}(\\M|\\})" $command] } {
      set own_clock 1
    }
    regsub -all "\\\[get_clocks \\{${name}\\}\\\]" $command "\[get_clocks {$master($name)}\]" command
  }
  if { $own_clock } {
    incr dropped($verb)
    continue
  }

  # A block view carries no driver, and the chip applies its own derates on
  # the model's delay arcs. The block's derates go to a file of their own,
  # from which the model's checks are derated.
  if { $verb in {set_driving_cell set_timing_derate} } {
    incr dropped($verb)
    if { $verb eq "set_timing_derate" } {
      lappend derates $command
    }
    continue
  }

  # The model's arcs start at the clock ports, so a budget that counts from
  # a register's clock counts here from the port, moved by this corner's
  # clock arrival at that register. An input's is moved later, by the late
  # arrival for -max and the early one for -min, and then by its common-path
  # credit. An output's is moved earlier, by the arrival at which sign-off
  # captures it there. That arrival is not the register's own: sign-off
  # times clk_sch's capture path early up to the clock switch and late after
  # it, and gives back only the credit of the path that the launching flop
  # shares (scan_out[1], launched from a clk_fab-tree flop in scan_shift,
  # is captured 10.4 ps before the register's late arrival at the slow
  # corner).
  if { $verb in {set_input_delay set_output_delay}
       && [regexp {\s-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> reference] } {
    regsub {\s+-reference_pin \[get_pins \{[^\}]+\}\]} $command {} command
    set sides [regexp -all -inline {\s-(?:max|min)(?=\s|$)} $command]
    if { [llength $sides] == 0 } {
      set sides {max min}
      regsub {^(\S+ \S+)} $command {\1 -SIDE} command
    } else {
      set sides [string trim [lindex $sides 0] " -"]
      regsub "\\s-${sides}(?=\\s|\$)" $command { -SIDE} command
    }
    regexp {^\S+ (-?[0-9.]+)} $command -> value
    set sign [expr { $verb eq "set_input_delay" ? 1 : -1 }]
    set ports [port_names $command]
    if { [llength $ports] != 1 } {
      utl::error HOF 9 "A budget with a reference pin names [llength $ports] ports: $command"
    }
    if { ![regexp {\s-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock] } {
      utl::error HOF 13 "A budget with a reference pin names no clock: $command"
    }
    foreach side $sides {
      set arrival [get_property [get_pins $reference] arrival_${side}_rise]
      if { $sign > 0 } {
        set credit [common_path_credit [lindex $ports 0] $side]
        set delay [expr { $value + $arrival + ($side eq "max" ? -$credit : $credit) }]
        set largest_credit [expr { max($largest_credit, $credit) }]
      } else {
        set capture [capture_arrival [lindex $ports 0] $side $value $clock $arrival]
        set delay [expr { $value - $capture }]
        set largest_capture [expr { max($largest_capture, abs($capture - $arrival)) }]
        if { $side eq "max" } {
          set output [lindex $ports 0]
          if { [dict exists $output_moves $output] && abs([dict get $output_moves $output] + $capture) > 1e-3 } {
            utl::error HOF 14 "Output budgets of $output moved by different amounts."
          }
          dict set output_moves $output [expr { -$capture }]
        }
      }
      regsub {^(\S+) \S+} $command "\\1 [format %.4f $delay]" moved
      lappend kept [string map [list -SIDE -$side] $moved]
      incr moved_budgets
    }
    continue
  }

  # bounds once every output budget is moved
  if { $verb eq "set_max_delay" && [regexp {\s-ignore_clock_latency(\s|$)} $command] } {
    lappend bounds $command
    continue
  }

  if { [regexp {get_(pins|cells|nets|lib_cells|lib_pins)\M} $command] } {
    incr dropped($verb)
    continue
  }
  if { $command ni $kept } {
    lappend kept $command
  }
}

# A bound that ignores clock latency is counted from the clock port in the
# same way, one port at a time, so that the worst path keeps its slack:
# from an input, each register's early clock arrival comes off the bound
# and the capture clock's setup uncertainty, which such a bound leaves
# out, goes on it; to an output, the port's late arrival, latency
# included, goes on it.
# A path from a bound input to an output port (strap_rate_lo to
# dfi_frequency) gets a bound of its own. The block takes the output's
# budget off the bound as written, so this bound is moved by as much as the
# budget was, and the uncertainty goes on it.
foreach command $bounds {
  set verb set_max_delay
  set bound [lindex [regexp -all -inline {\S+} $command] end]
  set from [regexp {\s-from\s} $command]
  set to [regexp {\s-to\s} $command]
  if { $from == $to || [regexp {get_(pins|cells|nets|clocks)\M} $command] } {
    incr dropped($verb)
    continue
  }
  foreach port [port_names $command] {
    set pin [sta::get_port_pin [get_ports $port]]
    set least [get_property $pin slack_max]
    if { abs($least) > 1e9 } {
      utl::error HOF 6 "No path reaches the bound on $port."
    }
    if { $from } {
      # Each end's slack is read before any arrival, whose search would
      # free the path ends.
      set ends {}
      foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $end endpoint] [get_property $end slack] [get_name [get_property $end endpoint_clock]]
      }
      if { [llength $ends] == 0 } {
        utl::error HOF 5 "No path from $port under its bound."
      }
      set margin -1e30
      set register_least 1e30
      foreach {endpoint slack capture} $ends {
        if { [info exists master($capture)] } {
          set capture $master($capture)
        }
        set uncertainty [dict get $setup_uncertainty $capture]
        if { [$endpoint is_top_level_port] } {
          set output [get_full_name $endpoint]
          set move [expr { [dict exists $output_moves $output] ? [dict get $output_moves $output] : 0.0 }]
          lappend kept "set_max_delay -from \[get_ports {$port}\] -to \[get_ports {$output}\] [format %.4f [expr { $bound + $uncertainty + $move }]]"
          incr moved_bounds
          continue
        }
        set clock [clock_pin $endpoint]
        set arrival [expr { $clock eq {} ? 0.0 : [get_property $clock arrival_min_rise] }]
        set margin [expr { max($margin, $bound - $slack - $arrival + $uncertainty) }]
        set register_least [expr { min($register_least, $slack) }]
      }
      if { $margin > -1e29 } {
        lappend kept "set_max_delay -from \[get_ports {$port}\] [format %.4f [expr { $register_least + $margin }]]"
        incr moved_bounds
      }
    } else {
      set arrival [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
      lappend kept "set_max_delay -to \[get_ports {$port}\] [format %.4f [expr { $least + $arrival }]]"
      incr moved_bounds
    }
  }
}
file delete $full

# Input transitions from the block's driver at this corner, so that a model
# written from this SDC sees the slew that sign-off assumed at every input.
set transitions {}
foreach port [get_ports *] {
  if { [get_property $port direction] ne "input" } {
    continue
  }
  set pin [sta::get_port_pin $port]
  if { [sta::pin_sim_logic_value $pin] in {0 1} } {
    continue
  }
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property $pin slew_${side}_$edge]
      lappend transitions "set_input_transition -$edge -$side [format %.4f $slew] \[get_ports {[get_full_name $port]}\]"
    }
  }
}

set file [open $out w]
puts $file "# $mode at the $corner corner, ports only: written by flow/handoff_sdc.tcl from the mode's constraints, not edited by hand"
puts $file "set_units -time ps -capacitance fF"
foreach command [concat $kept $transitions] {
  puts $file $command
}
close $file

set file [open $::env(HANDOFF_DERATE_OUT) w]
puts $file "# $mode at the $corner corner, the block's derates: written by flow/handoff_sdc.tcl"
foreach command $derates {
  puts $file $command
}
close $file

foreach verb [lsort [array names dropped]] {
  puts "handoff_sdc: $mode $corner: $dropped($verb) $verb left out (internal objects, driver or derate)"
}
puts "handoff_sdc: $mode $corner: $moved_budgets budgets and $moved_bounds bounds counted from the clock ports"
puts [format "handoff_sdc: %s %s: common-path credit of up to %.2f ps in the moved input budgets, outputs captured up to %.2f ps off the reference register's arrival" $mode $corner $largest_credit $largest_capture]
puts "handoff_sdc: $mode $corner: [llength $kept] commands and [llength $transitions] input transitions in $out"
