# Shortest clk_sch high and low phase at the clock switch output and at every sink, one corner
#
#   CHECK_LIBS="$(make -s --eval 'libs: ; @echo $(SLOW_LIBS)' libs)" ODB=... SPEF=... CORNER=slow \
#     openroad -no_init -no_splash -exit scripts/check_duty.tcl
#
# MODE picks the SDC (func_hi unless given). DUTY_FIX runs a change of
# scripts/clock_duty.tcl on the database in the session first: apply, or
# the plan routed_inverters or rebuilt_inverters. DUTY_SINKS names a
# file for the phases of every sink. The last line is PASS or FAIL.
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func_hi" }]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "-" }]
set fix [expr { [info exists ::env(DUTY_FIX)] ? $::env(DUTY_FIX) : {} }]
set limit_ps 625.0
set clock_name clk_sch
set switch_output u_clock_switch.u_test_mux/Y
set problems {}

proc finish { line status } {
  puts $line
  exit $status
}

proc fail_early { message } {
  finish "FAIL check_duty $::mode $::corner - $message" 1
}

set_thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 2 }]
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

if { $corner ni {slow fast} } {
  fail_early "CORNER is slow or fast"
}
foreach name {ODB SPEF CHECK_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) == {} } {
    fail_early "$name is not set"
  }
}
foreach file [concat $::env(ODB) $::env(SPEF) $::env(CHECK_LIBS)] {
  if { ![file exists $file] } {
    fail_early "$file not found"
  }
}
if { [llength [lsearch -all -regexp $::env(CHECK_LIBS) "_[string toupper [string index $corner 0]][string toupper [string index $corner 0]]_"]] == 0 } {
  fail_early "no library of the $corner corner in CHECK_LIBS"
}

# design and one corner
read_db $::env(ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_duty.tcl]
switch -- $fix {
  {} {}
  apply {
    set swapped [clock_duty::apply $block]
  }
  routed_inverters {
    lassign [clock_duty::apply_inverters $block $clock_duty::routed_inverters] swapped nets
    puts "check_duty: [llength $nets] nets to route again, timed with their old parasitics"
  }
  rebuilt_inverters {
    lassign [clock_duty::apply_inverters $block $clock_duty::rebuilt_inverters 0] swapped nets
    puts "check_duty: [llength $nets] nets to place and route again, timed with their old parasitics"
  }
  default {
    fail_early "DUTY_FIX is apply, routed_inverters or rebuilt_inverters, not $fix"
  }
}
if { $fix != {} } {
  foreach swap $swapped {
    lassign $swap name old new
    puts "check_duty: $name from $old to $new"
  }
}

set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
set sdc_dir [expr { [info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints" }]
# extraction first, as in sign-off
read_spef $::env(SPEF)
read_sdc $sdc_dir/$mode.sdc

set clock [sta::find_clock $clock_name]
if { $clock == "NULL" } {
  fail_early "no clock $clock_name in $mode"
}
set period [expr { [$clock period] * 1e12 }]

# sinks
# The flop and macro clock pins of clk_sch. The clock gates ahead of the
# macros are inside the tree.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] == "NULL" } {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { $clock_name in $clocks } {
      lappend sinks [list [expr { [$master isBlock] ? "macro" : "flop" }] $name]
    }
  }
}
if { [llength $sinks] == 0 } {
  fail_early "no sink of $clock_name"
}

# parasitics of the clock nets
# Every net from the PHY pin to a sink must be annotated. Tree dummy loads
# drive no net, so only the drivers of the sinks' paths are judged.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name != {} && ![string match Found* $name] } {
    set unannotated($name) 1
  }
}
set clock_drivers {}
foreach sink $sinks {
  set iterm [$block findITerm [lindex $sink 1]]
  while { 1 } {
    set net [$iterm getNet]
    if { [info exists seen_net([$net getName])] } {
      break
    }
    set seen_net([$net getName]) 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend clock_drivers $driver_name
    set inputs [clock_duty::clock_inputs [$driver getInst]]
    if { [llength $inputs] != 1 } {
      lappend problems "$driver_name has [llength $inputs] clock inputs"
      break
    }
    set iterm [lindex $inputs 0]
  }
}
set bare [lmap name $clock_drivers { expr { [info exists unannotated($name)] ? $name : [continue] } }]
if { [llength $bare] > 0 } {
  lappend problems "the SPEF leaves [llength $bare] clock drivers unannotated, such as [lindex $bare 0]"
}

# phases by sink
set rows {}
set missing {}
foreach sink $sinks {
  lassign $sink kind name
  set result [clock_duty::phases $name $period $clock_name]
  if { $result == {} } {
    lappend missing $name
    continue
  }
  lappend rows [list {*}$result $kind $name]
}
if { [llength $missing] > 0 } {
  lappend problems "[llength $missing] sinks without both edges of $clock_name in their own sense, such as [lindex $missing 0]"
}
set output [clock_duty::phases $switch_output $period $clock_name]
if { $output == {} } {
  fail_early "no $clock_name edges at $switch_output"
}
if { [llength $rows] == 0 } {
  fail_early "no sink with both edges of $clock_name"
}

# summary
proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count % 2 } {
    return [lindex $sorted [expr { $count / 2 }]]
  }
  return [expr { ([lindex $sorted [expr { $count / 2 - 1 }]] + [lindex $sorted [expr { $count / 2 }]]) / 2.0 }]
}
set by_low [lsort -real -index 3 $rows]
set by_high [lsort -real -index 2 $rows]
set lows [lmap row $rows { lindex $row 3 }]
set highs [lmap row $rows { lindex $row 2 }]
set rises [lmap row $rows { lindex $row 0 }]
set macros [lsearch -all -inline -index 4 $rows macro]
puts "check_duty: $mode, $corner corner, SPEF $::env(SPEF), [llength $rows] sinks, period [format %.1f $period] ps"
puts [format "switch output: rise %.1f ps, fall %.1f ps after its edge, high %.1f ps, low %.1f ps" \
  [lindex $output 0] [expr { [lindex $output 1] - $period / 2.0 }] [lindex $output 2] [lindex $output 3]]
puts [format "sinks: low phase %.1f min, %.1f median, %.1f max; high phase %.1f min, %.1f median" \
  [lindex $by_low 0 3] [median $lows] [lindex $by_low end 3] [lindex $by_high 0 2] [median $highs]]
puts [format "sinks: rise arrival %.1f to %.1f ps (insertion and spread, late derate)" \
  [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises]]
if { [llength $macros] > 0 } {
  set macro_lows [lmap row $macros { lindex $row 3 }]
  puts [format "macro clock pins: low phase %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$macro_lows] [tcl::mathfunc::max {*}$macro_lows]]
}
puts "shortest low phases:"
foreach row [lrange $by_low 0 4] {
  lassign $row rise fall high low kind name
  puts [format "  %7.1f ps  %-5s %s" $low $kind $name]
}
puts [format "low phase histogram (ps, sinks):"]
set histogram [dict create]
foreach low $lows {
  dict incr histogram [expr { int(floor($low / 5.0)) * 5 }]
}
foreach bin [lsort -integer [dict keys $histogram]] {
  puts [format "  %d to %d: %d" $bin [expr { $bin + 5 }] [dict get $histogram $bin]]
}

# worst path, stage by stage
# Each stage is a cell with the wire into it. The columns follow the rising
# and the falling edge of the source, which an inverter turns over. The loss
# is what the stage takes off the low phase, the falling edge's delay less
# the rising edge's.
set worst [lindex $by_low 0 5]
if { [catch { clock_duty::clock_path $block $worst } path] } {
  lappend problems "no clock path to $worst: $path"
  set path {}
}
if { [llength $path] > 0 } {
  puts "worst path to $worst:"
  puts [format "  %-46s %-24s %8s %8s %8s %8s" pin cell rise_ps fall_ps stage_r stage_f]
  set previous {}
  foreach pin_name $path {
    set rise [clock_duty::edge_arrival $pin_name rise]
    set fall [expr { [clock_duty::edge_arrival $pin_name fall] - $period / 2.0 }]
    set iterm [$block findITerm $pin_name]
    set cell port
    if { $iterm != "NULL" } {
      set cell [[[$iterm getInst] getMaster] getName]
    }
    if { $previous == {} || ($iterm != "NULL" && [$iterm isOutputSignal]) } {
      if { $previous == {} } {
        puts [format "  %-46s %-24s %8.1f %8.1f" $pin_name $cell $rise $fall]
      } else {
        lassign $previous previous_rise previous_fall
        puts [format "  %-46s %-24s %8.1f %8.1f %8.1f %8.1f  loss %5.1f" $pin_name $cell $rise $fall \
          [expr { $rise - $previous_rise }] [expr { $fall - $previous_fall }] \
          [expr { ($fall - $previous_fall) - ($rise - $previous_rise) }]]
      }
      set previous [list $rise $fall]
    }
  }
  lassign $previous previous_rise previous_fall
  set last [lindex $path end]
  set rise [clock_duty::edge_arrival $last rise]
  set fall [expr { [clock_duty::edge_arrival $last fall] - $period / 2.0 }]
  puts [format "  %-46s %-24s %8.1f %8.1f %8.1f %8.1f  loss %5.1f" "$last (wire)" sink $rise $fall \
    [expr { $rise - $previous_rise }] [expr { $fall - $previous_fall }] \
    [expr { ($fall - $previous_fall) - ($rise - $previous_rise) }]]
}

# every sink's phases
if { [info exists ::env(DUTY_SINKS)] && $::env(DUTY_SINKS) != {} } {
  set out [open $::env(DUTY_SINKS) w]
  puts $out "# $mode $corner, SPEF $::env(SPEF)[expr { $fix != {} ? ", $fix" : {} }]"
  puts $out "# rise_ps fall_ps high_ps low_ps kind pin"
  puts $out [format "%.2f %.2f %.2f %.2f output %s" {*}$output $switch_output]
  foreach row $rows {
    puts $out [format "%.2f %.2f %.2f %.2f %s %s" {*}$row]
  }
  close $out
}

# verdict
set shortest [list [lindex $output 2] "high at the switch output"]
foreach candidate [list [list [lindex $output 3] "low at the switch output"] \
                        [list [lindex $by_low 0 3] "low at [lindex $by_low 0 5]"] \
                        [list [lindex $by_high 0 2] "high at [lindex $by_high 0 5]"]] {
  if { [lindex $candidate 0] < [lindex $shortest 0] } {
    set shortest $candidate
  }
}
set figures [format "output high %.1f low %.1f ps, sinks high %.1f low %.1f ps" \
  [lindex $output 2] [lindex $output 3] [lindex $by_high 0 2] [lindex $by_low 0 3]]
# Judged at the 0.1 ps of the report, because a pin without distortion has
# both phases at exactly half the period.
if { [format %.1f [lindex $shortest 0]] < $limit_ps } {
  lappend problems [format "shortest phase %.1f ps (%s) against %.0f ps" {*}$shortest $limit_ps]
}
if { [llength $problems] > 0 } {
  finish "FAIL check_duty $mode $corner $figures: [join $problems {; }]" 1
}
finish "PASS check_duty $mode $corner $figures" 0
