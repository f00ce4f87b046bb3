# Shift hold on the swapped layout, timed in scan_shift with the sign-off
# extraction of the ECO route
# Cells that only shift paths use take slower twins of the same outline, so
# no wire changes and the extraction stays valid, and no functional path
# sees them. The session holds the fast corner alone, as sign-off times hold
# there, and reads the extraction before the constraints, whose port budgets
# take the register nearest the mean clock arrival when they are read. Setup
# is checked at this corner only, since shift paths have most of the 10 ns
# period at the slow one.
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN)
read_db $::env(STAGE_INPUT)
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::SIGNOFF_ROLE fast
read_spef $::env(SWAP_SPEF_DIR)/FF.spef
read_sdc $::env(SDC_DIR)/scan_shift.sdc
source flow/eco_common.tcl
source flow/eco_twins.tcl

# RVT, barred from optimization elsewhere, is the slowest flavour and serves
# here, on cells that no functional path passes.
set ::env(DONT_USE) [lsearch -all -inline -not -exact $::env(DONT_USE) *_ASAP7_75t_R]

proc report_timing { file } {
  set out [open $file w]
  puts $out [format "hold_wns_fast_ps %.1f" [sta::worst_slack -min]]
  puts $out [format "wns_fast_ps %.1f" [sta::worst_slack -max]]
  close $out
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $file
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance input_pin fanout} >> $file
}
report_timing $stage_dir/timing_before.rpt
puts [format "timing scan_shift: hold %.1f ps, setup %.1f ps at the fast corner" [sta::worst_slack -min] [sta::worst_slack -max]]

set block [ord::get_db_block]
set setup_margin $::env(ECO_SWAP_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_SWAP_HOLD_MARGIN_PS)

# cells that only shift paths use
# Every load is a scan input, a scan output port or another such cell.
set shift_cache [dict create]
proc shift_only { inst } {
  set name [$inst getName]
  if { [dict exists $::shift_cache $name] } {
    return [dict get $::shift_cache $name]
  }
  dict set ::shift_cache $name 0
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
      return 0
    }
    incr outputs
    foreach port [$net getBTerms] {
      if { ![string match scan_out* [$port getName]] } {
        return 0
      }
    }
    foreach load [$net getITerms] {
      if { $load == $iterm } {
        continue
      }
      if { [[$load getMTerm] getName] != "SI" && ![shift_only [$load getInst]] } {
        return 0
      }
    }
  }
  dict set ::shift_cache $name [expr { $outputs > 0 }]
  return [dict get $::shift_cache $name]
}

proc hold_slack { endpoint } {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -sort_by_slack] 0]
  if { $path == {} } {
    return 1e9
  }
  return [get_property $path slack]
}

# swaps
# Along each hold path within the margin, the shift-only cells are tried
# against every twin. The twin that gains most at the endpoint stays, while
# setup through the cell keeps the margin.
set swaps {}
set trials [open $stage_dir/eco_shift_swap_trials.log w]
for { set round 1 } { $round <= 5 } { incr round } {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  if { $paths == {} } {
    break
  }
  set endpoints [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]
  set changed 0
  foreach endpoint_name $endpoints {
    set endpoint [get_pins $endpoint_name]
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -sort_by_slack] 0]
    if { $path == {} || [set slack [get_property $path slack]] >= $hold_margin } {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] == "output" && ![catch { get_cells -of_objects $pin } cell] && $cell != {} } {
        lappend cells [get_full_name $cell]
      }
    }
    foreach name $cells {
      if { $slack >= $hold_margin } {
        break
      }
      set inst [find_inst $name]
      if { $inst == "NULL" || ![shift_only $inst] } {
        puts $trials "$endpoint_name $name: kept"
        continue
      }
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set original [[$inst getMaster] getName]
      set best $original
      set best_slack $slack
      foreach twin [twins [$inst getMaster]] {
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        set new_slack [hold_slack $endpoint]
        set setup [cell_slack $cell max]
        puts $trials [format "%s %s %s to %s: hold %.2f to %.2f ps, setup through the cell %.2f ps" \
          $endpoint_name $name $original $twin $slack $new_slack $setup]
        if { $new_slack > $best_slack + 0.05 && $setup >= $setup_margin } {
          set best $twin
          set best_slack $new_slack
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      if { $best ne $original } {
        lappend swaps [format "%s %s %s %.1f %.1f %s" $name $original $best $slack $best_slack $endpoint_name]
        set slack $best_slack
        incr changed
      }
    }
  }
  puts [format "shift swap round %d: %d hold endpoints within %.1f ps, %d swaps, worst hold %.1f ps" \
    $round [llength $endpoints] $hold_margin $changed [sta::worst_slack -min]]
  if { $changed == 0 } {
    break
  }
}
close $trials


# report
set out [open $stage_dir/eco_shift_swap.rpt w]
puts $out "# cell, master before, master after, endpoint hold slack before and after (ps), endpoint"
foreach line $swaps {
  puts $out $line
}
close $out
lassign [cell_counts] cell_count slvt
set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
set summary [format "eco shift swap: %d swaps, %d hold endpoints below 0 ps, hold %.1f ps, setup %.1f ps at the fast corner, slvt %d of %d cells" \
  [llength $swaps] $left [sta::worst_slack -min] [sta::worst_slack -max] $slvt $cell_count]
puts $summary
set out [open $stage_dir/eco_shift_swap.summary w]
puts $out $summary
close $out

report_timing $stage_dir/timing_after.rpt
write_db $stage_dir/$design.odb
write_verilog $stage_dir/$design.v
write_def $stage_dir/$design.def
