# Same-outline swaps on the routed ECO layout, timed in func_hi with the
# sign-off extraction of that layout
# A Vt flavour, or a drive of the same outline and pins, changes no wire, so
# the extraction stays valid and nothing is placed or routed again. The
# swaps are repeated until no setup path is within the margin.
source flow/load.tcl
read_checkpoint
set ::clock_tree_built 1

# The extraction comes before the constraints, whose port budgets take the
# register nearest the mean clock arrival when they are read.
read_spef -corner slow $::env(SWAP_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SWAP_SPEF_DIR)/FF.spef
read_constraints $::env(SDC_DIR)/func_hi.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Scan flops are barred from mapping, since the flow swaps them in itself,
# but their SLVT twins may replace them here.
set ::env(DONT_USE) [lsearch -all -inline -not -exact $::env(DONT_USE) SDF*]

write_timing_report $stage_dir/timing_before.rpt func_hi
source flow/eco_common.tcl
source flow/eco_twins.tcl

set block [ord::get_db_block]
set setup_margin $::env(ECO_SWAP_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_SWAP_HOLD_MARGIN_PS)

# cells that may change
# Clock tree cells and gates that feed scan pins stay, so that neither the
# tree nor the shift paths see a swap. Scan flops may change, and the shift
# hold that a faster flop takes is repaired in the next stage.
proc swappable { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] } {
    return [string match SDFH* [$master getName]]
  }
  if { [$master isBlock] || [$inst isDoNotTouch] || [string match ICG* [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    if { [$net getSigType] == "CLOCK" } {
      return 0
    }
    foreach load [$net getITerms] {
      if { [[$load getInst] getMaster] != $master && [$load getMTerm] != "NULL"
           && [[$load getMTerm] getName] in {SI SE} } {
        return 0
      }
    }
  }
  return 1
}

# An endpoint can have a path from each clock that reaches it.
proc worst_path { endpoint } {
  return [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow -sort_by_slack] 0]
}

proc endpoint_slack { endpoint } {
  set path [worst_path $endpoint]
  if { $path == {} } {
    return 1e9
  }
  return [get_property $path slack]
}

lassign [cell_counts] cell_count slvt
set slvt_limit [expr { int($cell_count * $::env(ECO_SWAP_SLVT_PERCENT) / 100.0) }]

# swaps
# Along each path within the margin, the launching flop, the cells in order
# of their delay and the capturing flop are each tried against their SLVT
# twins. A swap stays when it gains at the endpoint, leaves the worst slack
# of the mode no worse and keeps hold at every pin of the cell above the
# margin.
set swaps {}
set originals [dict create]
set trials [open $stage_dir/eco_swap_trials.log w]
for { set round 1 } { $round <= 10 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack -scenes slow]
  if { $paths == {} } {
    break
  }
  # Path objects last only until the next timing query, so the endpoints are
  # taken first and each path is found again before its stages are read.
  set endpoints [lmap path $paths { get_property $path endpoint }]
  set changed 0
  foreach endpoint $endpoints {
    set path [worst_path $endpoint]
    set endpoint_name [get_full_name $endpoint]
    if { $path == {} || [set slack [get_property $path slack]] >= $setup_margin } {
      continue
    }
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" && [get_property $pin direction] == "output"
           && ![catch { get_cells -of_objects $pin } cell] && $cell != {} } {
        lappend stages [list [get_full_name $cell] [expr { $arrival - $previous }]]
      }
      set previous $arrival
    }
    # the launching flop first, for its clock-to-output delay, and the
    # capturing flop last, for its setup time
    set startpoint [get_property $path startpoint]
    if { [get_ports -quiet [get_full_name $startpoint]] == {} } {
      set launch [get_full_name [get_cells -of_objects $startpoint]]
      set stages [linsert [lsearch -all -inline -not -index 0 -exact $stages $launch] 0 [list $launch 1e6]]
    }
    if { [get_ports -quiet [get_full_name $endpoint]] == {} } {
      lappend stages [list [get_full_name [get_cells -of_objects $endpoint]] 0]
    }
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if { $slack >= $setup_margin } {
        break
      }
      set cell [get_cells [string map {[ \\[ ] \\]} [lindex $stage 0]]]
      set inst [find_inst [lindex $stage 0]]
      if { $inst == "NULL" || ![swappable $inst] } {
        puts $trials "$endpoint_name [lindex $stage 0]: kept"
        continue
      }
      set original [[$inst getMaster] getName]
      set best $original
      set best_slack $slack
      set worst [sta::worst_slack -max -scene slow]
      set hold_floor [expr { min($hold_margin, [cell_slack $cell min]) }]
      foreach twin [twins [$inst getMaster]] {
        if { [string match *_SL $twin] && ![string match *_SL $original] && $slvt >= $slvt_limit } {
          continue
        }
        # Only a faster flavour can gain, and each trial costs a timing
        # update of several seconds at this size.
        if { ![string match *_SL $twin] || [string match *_SL $original] } {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        set new_slack [endpoint_slack $endpoint]
        puts $trials [format "%s %s %s to %s: endpoint %.2f to %.2f ps, worst %.2f to %.2f ps, hold %.2f ps (floor %.2f)" \
          $endpoint_name [lindex $stage 0] $original $twin $slack $new_slack $worst [sta::worst_slack -max -scene slow] \
          [cell_slack $cell min] $hold_floor]
        if { $new_slack > $best_slack + 0.05
             && [sta::worst_slack -max -scene slow] >= min($worst, $new_slack) - 0.01
             && [cell_slack $cell min] >= $hold_floor } {
          set best $twin
          set best_slack $new_slack
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      if { $best ne $original } {
        incr slvt [expr { [string match *_SL $best] - [string match *_SL $original] }]
        if { ![dict exists $originals [get_full_name $cell]] } {
          dict set originals [get_full_name $cell] $original
        }
        lappend swaps [format "%s %s %s %.1f %.1f %s" [get_full_name $cell] $original $best $slack $best_slack $endpoint_name]
        set slack $best_slack
        incr changed
      }
    }
  }
  puts [format "swap round %d: %d paths within %.1f ps, %d swaps, worst slack %.1f ps" \
    $round [llength $paths] $setup_margin $changed [sta::worst_slack -max -scene slow]]
  if { $changed == 0 } {
    break
  }
}
close $trials
elapsed "swaps"

# report
set out [open $stage_dir/eco_swap.rpt w]
puts $out "# cell, master before, master after, endpoint slack before and after (ps), endpoint"
foreach line $swaps {
  puts $out $line
}
close $out
set left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $setup_margin -scenes slow]]
set summary [format "eco swap: %d swaps on %d cells, %d endpoints left within %.1f ps, worst setup %.1f ps, hold %.1f ps, slvt %d of %d cells" \
  [llength $swaps] [dict size $originals] $left $setup_margin [sta::worst_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] $slvt $cell_count]
puts $summary
set out [open $stage_dir/eco_swap.summary w]
puts $out $summary
close $out

check_supply
report_area
puts [format "slvt %.1f%% of cells" [slvt_share]]
write_timing_report $stage_dir/timing_after.rpt func_hi
write_checkpoint
