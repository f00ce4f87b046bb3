# ECO on the routed database, one mode a session (ECO_MODE), timed with the
# sign-off extraction of the routed layout. Cells that the repair does not
# touch stay where they are, and only the nets of new, resized or moved cells
# lose their wires for the router.
source flow/load.tcl
read_checkpoint
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# parasitics, then constraints
# Nets that an earlier ECO session changed keep the extraction of the routed
# layout, which was taken before that change. These are a few nets, and the
# sign-off run judges the result with a new extraction.
# The constraints' port budgets take their reference register when they are
# read, so the extraction comes first, as in sign-off.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
read_constraints $::env(SDC_DIR)/$mode.sdc
write_timing_report $stage_dir/timing_before_$mode.rpt $mode

remove_fillers
source flow/eco_common.tcl
set masters [dict create]
set wiring [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set wiring [$inst getName] [connections $inst]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route -start_incremental
elapsed "incremental global route started"

# clock pin slew
# A clock net whose sinks see more than the slew limit at the slow corner is
# split. The sinks farthest from its buffer, on the side where most of them
# lie, move to a new tree buffer at their centre. The slow corner bounds the
# typical one, on which the limit is judged.
# Clock gates are nodes of the tree, not its sinks.
proc register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"
    && (([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]) }]
}

proc split_clock_net { net_name } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver_pin [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  lassign [[$block findInst [get_full_name [get_cells -of_objects $driver_pin]]] getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [register_clock_pin $iterm] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y [expr { abs($x - $driver_x) + abs($y - $driver_y) }]]
    }
  }

  # the side of the buffer, along the longer spread, that holds most sinks
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  if { [lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] } {
    set axis 1
    set origin $driver_x
  } else {
    set axis 2
    set origin $driver_y
  }
  set high {}
  set low {}
  foreach sink $sinks {
    if { [lindex $sink $axis] > $origin } {
      lappend high $sink
    } else {
      lappend low $sink
    }
  }
  set far_side [lsort -index 3 -integer -decreasing [expr { [llength $high] >= [llength $low] ? $high : $low }]]
  set moved [lrange $far_side 0 [expr { max(1, [llength $far_side] / 2) - 1 }]]

  set sum_x 0
  set sum_y 0
  set load_pins {}
  foreach sink $moved {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
    set iterm [lindex $sink 0]
    lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set count [llength $moved]
  set x [expr { $sum_x / $count / 1000.0 }]
  set y [expr { $sum_y / $count / 1000.0 }]
  insert_buffer -load_pins $load_pins -buffer_cell $::env(CTS_TRUNK_BUFFER) \
    -location [list $x $y] -buffer_name ${net_name}_eco -net_name ${net_name}_eco
  puts [format "clock slew: %s split, %d of %d register clock pins to a buffer at (%.1f, %.1f)" \
    $net_name $count [llength $sinks] $x $y]
}

set over {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [register_clock_pin $iterm] &&
         [get_property [get_pins [$iterm getName]] slew_max] > $::env(ECO_CLOCK_SLEW_PS) } {
      lappend over [$net getName]
      break
    }
  }
}
foreach net_name $over {
  split_clock_net $net_name
}
set clock_split [llength $over]
elapsed "clock slew"

# slew
# The driver of a net over the slew limit steps up through the allowed cells
# of its kind and Vt (the same name up to the drive, and the same pins), in
# order of area, until the net's pins are within the limit.
proc cell_pins { lib_cell } {
  set pins {}
  foreach port [get_lib_pins -of_objects $lib_cell] {
    lappend pins "[get_name $port] [get_property $port direction]"
  }
  return [lsort $pins]
}

proc stronger_cells { master } {
  if { ![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $master -> kind vt] } {
    return {}
  }
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set pins [cell_pins $lib_cell]
  set area [get_property $lib_cell area]
  set stronger {}
  foreach candidate [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $candidate]
    if { [regexp "^${kind}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name] && [allowed_cell $name]
         && [get_property $candidate area] > $area && [cell_pins $candidate] == $pins } {
      lappend stronger [list $name [get_property $candidate area]]
    }
  }
  return [lmap item [lsort -real -index 1 -unique $stronger] { lindex $item 0 }]
}

proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_resized 0
if { $mode != "scan_shift" } {
  foreach pin [slew_violators] {
    if { [lsearch -exact [slew_violators] $pin] < 0 } {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    foreach candidate [stronger_cells $master] {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      if { [lsearch -exact [slew_violators] $pin] < 0 } {
        break
      }
    }
    set new_master [get_property $cell ref_name]
    if { $new_master != $master } {
      incr slew_resized
    }
    puts "slew: $pin, driver [get_full_name $cell] $master to $new_master"
  }
  set left [llength [slew_violators]]
  puts "slew: $slew_resized drivers resized, $left pins over the limit"
}
elapsed "slew repair"

# timing
# Setup is repaired by sizing, Vt and pin swaps. Rebuffering reads the nets'
# global routes, and on the routed layout of 7586885 it stopped on a
# two-pin net whose route reached one pin (RSZ-0074).
if { $mode != "scan_shift" } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning
  elapsed "setup repair"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 1
elapsed "hold repair"

# placement of new and resized cells
# Every other placed cell is locked, so legalisation moves only those. A
# cell swapped to a master of the same outline and pins (a Vt flavour)
# stays in place.
set changed {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { ![dict exists $masters $name] } {
    lappend changed $inst
    lappend moved $inst
    continue
  }
  set old_master [[ord::get_db] findMaster [dict get $masters $name]]
  if { $old_master != $master && [outline $old_master] != [outline $master] } {
    lappend changed $inst
    lappend moved $inst
    continue
  }
  if { $old_master != $master || [dict get $wiring $name] != [connections $inst] } {
    lappend changed $inst
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets to route again
# The nets of new and moved cells lose their wires here. The incremental
# global route drops the wires of every other net that the repair changed
# (pins swapped, loads moved, a master swapped in place), so those are
# routed again as well.
set rerouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set rerouted [$net getName] $net
    }
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_$mode.rpt
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_connect
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
       && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
elapsed "incremental global route"

# report
set added 0
set resized 0
set swapped 0
set reconnected 0
set out [open $stage_dir/eco_$mode.rpt w]
foreach inst $changed {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters $name] } {
    incr added
    puts $out "added $name $master [$inst getLocation]"
  } elseif { $inst in $moved } {
    incr resized
    puts $out "resized $name [dict get $masters $name] $master"
  } elseif { [dict get $masters $name] != $master } {
    incr swapped
    puts $out "swapped $name [dict get $masters $name] $master"
  } else {
    incr reconnected
    puts $out "reconnected $name $master"
  }
}
set removed 0
dict for {name master} $masters {
  if { [$block findInst $name] == "NULL" } {
    incr removed
    puts $out "removed $name $master"
  }
}
close $out
set summary [format "eco %s: %d clock nets split, %d cells added, %d resized, %d swapped in place, %d reconnected, %d removed, %d signal nets without wires" \
  $mode $clock_split $added $resized $swapped $reconnected $removed $unrouted]
puts $summary
set out [open $stage_dir/eco_$mode.summary w]
puts $out $summary
close $out

check_supply
check_constrained
report_area
puts [format "slvt %.1f%% of cells" [slvt_share]]
write_timing_report $stage_dir/timing_after_$mode.rpt $mode
write_checkpoint
