# Kit views, corners and the checks that every stage shares
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message PPL 70

# The macro view serves both corners, and the RVT fast view lacks an arc that
# its slow view has: both warnings are expected.
suppress_message STA 1140
suppress_message STA 1111

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)

set stage_start [clock seconds]
proc elapsed { step } {
  puts "elapsed: $step at [expr { [clock seconds] - $::stage_start }] s"
}

proc read_checkpoint {} {
  read_db $::env(STAGE_INPUT)
}

# Every stage also writes its DEF, so that two builds can be compared stage
# by stage.
proc write_checkpoint {} {
  write_db $::stage_dir/$::design.odb
  write_verilog $::stage_dir/$::design.v
  write_def $::stage_dir/$::design.def
}

# Reads an SDC and stops on any object pattern that matches nothing.
proc read_constraints { sdc } {
  if { ![file exists $sdc] } {
    utl::error FLW 1 "Constraints $sdc not found."
  }
  utl::redirectStringBegin
  set ::constraints_name [file rootname [file tail $sdc]]
  set failed [catch { read_sdc $sdc } message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if { $failed } {
    utl::error FLW 2 "Reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no valid|is empty)} $log]
  if { $unmatched > 0 } {
    utl::error FLW 3 "$sdc: $unmatched pattern(s) match nothing."
  }
}

# Before the chains are stitched, open SI pins are the only endpoints allowed
# to go unchecked.
proc check_constrained { { open_scan_inputs 0 } } {
  set report $::stage_dir/check_setup_$::constraints_name.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set errors 0
  set heading {}
  foreach line $lines {
    if { [string match Warning:* $line] } {
      set heading {}
      regexp {There (?:are|is) [0-9]+ (unconstrained endpoint|unclocked register)} $line -> heading
      continue
    }
    set pin [string trim $line]
    if { $heading == {} || $pin == {} } {
      continue
    }
    if { $open_scan_inputs && $heading == "unconstrained endpoint" && [string match */SI $pin] } {
      continue
    }
    if { $errors < 10 } {
      puts "$heading: $pin"
    }
    incr errors
  }
  if { $errors > 0 } {
    utl::error FLW 4 "Constraints leave $errors endpoints unchecked, see $report."
  }
}

# Macros must lie inside the core, on the manufacturing grid and the site grid,
# with their pins on the routing tracks, and apart from each other. The kit's
# manufacturing grid is one database unit, so the site grid is the one that
# can be missed: the rows cut west of a macro must end on whole sites.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      puts "Macro $name is not placed."
      incr errors
      continue
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      puts "Macro $name is off the manufacturing grid."
      incr errors
    }
    if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
      puts "Macro $name is off the site grid."
      incr errors
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "Macro $name lies outside the core."
      incr errors
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other != $inst && [string compare $name [$other getName]] < 0 &&
           [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        puts "Macro $name overlaps [$other getName]."
        incr errors
      }
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        set track [$block findTrackGrid $layer]
        if { $track == "NULL" } {
          continue
        }
        set center [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { [$layer getDirection] == "HORIZONTAL" &&
             [lsearch [$track getGridY] $center] < 0 } {
          lappend off_track [[$iterm getMTerm] getName]
        }
      }
    }
    if { [llength $off_track] > 0 } {
      puts "Macro $name has [llength $off_track] pins off the tracks: [lrange $off_track 0 3] ..."
      incr errors
    }
  }
  if { $errors > 0 } {
    utl::error FLW 5 "$errors macro placement errors."
  }
  return [llength $macros]
}

# Every supply pin must sit on a supply net of its own kind.
proc check_supply {} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        if { $errors < 20 } {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
        }
        incr errors
      }
    }
  }
  if { $errors > 0 } {
    utl::error FLW 6 "$errors supply pins unconnected."
  }
}

proc report_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] * [$core dy] }]
  set cells 0
  set slvt 0
  set cell_area 0
  set macro_area 0
  set tap_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [$master getType] == "CORE_WELLTAP" } {
      set tap_area [expr { $tap_area + $area }]
    } elseif { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    } else {
      incr cells
      set cell_area [expr { $cell_area + $area }]
      if { [string match *_ASAP7_75t_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  set micron2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set used [expr { double($cell_area + $macro_area + $tap_area) / $core_area }]
  puts [format "cells %d  SLVT %.1f%%  cell area %.1f um2  taps %.1f um2  macros %.1f um2  core %.1f um2  utilization %.1f%%" \
    $cells [expr { 100.0 * $slvt / $cells }] [expr { $cell_area / $micron2 }] [expr { $tap_area / $micron2 }] \
    [expr { $macro_area / $micron2 }] [expr { $core_area / $micron2 }] [expr { 100 * $used }]]
}

# Clock ports that reach a net, traced back through buffers, inverters, muxes
# and the clock input of each clock gate
array set roots {}
proc clock_roots { net } {
  global roots
  if { [info exists roots($net)] } {
    return $roots($net)
  }
  set roots($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
      continue
    }
    if { [string match ICG* $master] } {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if { [$input getNet] != "NULL" } {
        lappend found {*}[clock_roots [$input getNet]]
      }
    }
  }
  set roots($net) [lsort -unique $found]
  return $roots($net)
}

# Scan domain of a flop: its clock ports less the scan clock, which reaches
# every flop in shift.
proc scan_domain { inst } {
  set key {}
  foreach root [clock_roots [[$inst findITerm CLK] getNet]] {
    if { $root in $::env(CLOCK_PORTS) && $root != $::env(SCAN_CLOCK) } {
      lappend key $root
    }
  }
  foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry =] domain ports
    if { [lsort [split $ports +]] == [lsort $key] } {
      return $domain
    }
  }
  return {}
}

# setup at the slow corner, hold at the fast one, and the worst paths
proc write_timing_report { file title } {
  set wns [sta::worst_slack -max -scene slow]
  set tns [sta::total_negative_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  set hold_slow [sta::worst_slack -min -scene slow]
  set out [open $file w]
  puts $out "mode $title"
  puts $out [format "wns_ps %.1f" $wns]
  puts $out [format "tns_ps %.1f" $tns]
  puts $out [format "hold_wns_fast_ps %.1f" $hold]
  puts $out [format "hold_wns_slow_ps %.1f" $hold_slow]
  close $out
  puts [format "timing %s: wns %.1f ps, tns %.1f ps at the slow corner, hold %.1f ps at the fast corner, %.1f ps at the slow one" \
    $title $wns $tns $hold $hold_slow]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -scenes slow -format end >> $file
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -scenes fast -format end >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -scenes slow -format full_clock_expanded -fields {slew capacitance input_pin fanout} >> $file
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -scenes fast -format full_clock_expanded -fields {slew capacitance input_pin fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# share of SLVT cells among the placed standard cells, without taps
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [expr { 100.0 * $slvt / $cells }]
}

# optimize_mirroring visits nets of equal wire length in the order of their
# addresses in memory, which the threads of the repair before it leave
# different from run to run, so the same database came out mirrored in three
# ways. It runs here in a session of its own on the legalized database, whose
# nets then lie in memory in the order of the file, and the orientations that
# it chose are set in this session.
proc mirror_cells {} {
  set ::env(MIRROR_DB) $::stage_dir/legal.odb
  set ::env(MIRROR_OUT) $::stage_dir/mirrored.txt
  write_db $::env(MIRROR_DB)
  exec openroad -no_init -no_splash -exit flow/mirror.tcl > $::stage_dir/mirror.log 2>@1
  file delete $::env(MIRROR_DB)
  puts [exec grep {DPL-002} $::stage_dir/mirror.log]

  set block [ord::get_db_block]
  set channel [open $::env(MIRROR_OUT)]
  set mirrored 0
  foreach line [split [read $channel] "\n"] {
    if { $line == {} } {
      continue
    }
    set name [string range $line 0 [expr { [string last " " $line] - 1 }]]
    set orient [string range $line [expr { [string last " " $line] + 1 }] end]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 50 "Mirroring: instance $name not found."
    }
    $inst setLocationOrient $orient
    incr mirrored
  }
  close $channel
  puts "mirroring: $mirrored instances mirrored"
}

# legalization after a placement-stage repair, checks, and the checkpoint
proc finish_repair {} {
  global_connect
  detailed_placement
  mirror_cells
  check_placement -verbose
  estimate_parasitics -placement
  elapsed "detailed placement"

  check_supply
  check_macros
  check_constrained
  report_area
  puts [format "slvt %.1f%% of cells" [slvt_share]]
  write_timing_report $::stage_dir/timing_flow.rpt $::constraints_name
  write_checkpoint
}

# antenna check, filler cells and the checkpoint after a detailed route
proc finish_route {} {
  # The kit's technology LEF has no antenna rules, so this finds nothing to
  # repair. It stays so that a kit update with rules shows up here.
  check_antennas -report_file $::stage_dir/antenna.rpt

  # Each Vt has its own implant, so a gap next to an SLVT cell needs an SLVT
  # filler. The kit has no metal fill rules, so filler and decap cells are the
  # only fill.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_supply
  check_macros
  report_area
  puts [format "slvt %.1f%% of cells" [slvt_share]]
  write_checkpoint
}
