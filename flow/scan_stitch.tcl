# Scan chains by location within each clock domain, after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster [lindex $::env(BUFFER_CELL) 0]]

# clock domain of each scan flop
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [scan_domain $inst]
  if { $domain == {} } {
    utl::error FLW 30 "Scan flop [$inst getName] is clocked from no scan domain."
  }
  dict lappend flops $domain $inst
}

# chains for each domain
# Each domain first gets enough chains for the length limit, then the spare
# chains go one at a time to the domain with the longest chains.
set limit $::env(SCAN_CHAIN_MAX)
set chain_count {}
set total 0
dict for {domain members} $flops {
  set needed [expr { int(ceil(double([llength $members]) / $limit)) }]
  dict set chain_count $domain $needed
  incr total $needed
}
if { $total > $::env(SCAN_CHAINS) } {
  utl::error FLW 31 "$total chains needed for $limit flops each, only $::env(SCAN_CHAINS) ports."
}
for { } { $total < $::env(SCAN_CHAINS) } { incr total } {
  set longest {}
  set longest_length 0
  dict for {domain members} $flops {
    set length [expr { double([llength $members]) / [dict get $chain_count $domain] }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# order by location
# Flops are walked up and down vertical stripes from west to east, and the
# walk is cut into chains of equal length.
set dbu [$block getDbUnitsPerMicron]
set stripe [expr { 4 * $dbu }]
proc walk_key { inst } {
  global stripe
  lassign [$inst getLocation] x y
  set column [expr { $x / $stripe }]
  set along [expr { $column % 2 == 0 ? $y : -$y }]
  return [list $column $along]
}
proc walk_compare { a b } {
  lassign [lindex $a 1] column_a along_a
  lassign [lindex $b 1] column_b along_b
  if { $column_a != $column_b } {
    return [expr { $column_a < $column_b ? -1 : 1 }]
  }
  return [expr { $along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0) }]
}

set chains {}
dict for {domain members} $flops {
  set keyed {}
  foreach inst $members {
    lappend keyed [list $inst [walk_key $inst]]
  }
  set walk {}
  foreach item [lsort -command walk_compare $keyed] {
    lappend walk [lindex $item 0]
  }
  set count [dict get $chain_count $domain]
  set length [llength $walk]
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * $length / $count }]
    set last [expr { ($index + 1) * $length / $count - 1 }]
    set chain [lrange $walk $first $last]

    # A chain must not end on a synchronizer's first stage, so the last flop
    # that is none moves to the end.
    for { set end [expr { [llength $chain] - 1 }] } { $end >= 0 } { incr end -1 } {
      if { ![regexp -- $::env(SYNC_FIRST_STAGE) [[lindex $chain $end] getName]] } {
        break
      }
    }
    if { $end < 0 } {
      utl::error FLW 32 "A chain of $domain holds only synchronizer first stages."
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    set sum 0
    foreach inst $chain {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend chains [list [expr { $sum / [llength $chain] }] $domain $chain]
  }
}

# Chains take the scan ports from west to east, as the ports stand on the south edge.
proc port_location { bterm } {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) }]
  return [list $x $y]
}

proc add_buffer { name input output location } {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Removes a buffer or tie cell that drives nothing, and what fed only it.
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    return
  }
  if { $driver == "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]] } {
    return
  }
  set upstream {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend upstream [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $upstream {
    remove_dead_driver $input
  }
}

set report [open $stage_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %s" chain domain flops "first ... last"]
set index 0
foreach item [lsort -integer -index 0 $chains] {
  lassign $item center domain chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set input_net [$scan_in getNet]
  if { $input_net == "NULL" } {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $input_net
  }
  set chain_input [odb::dbNet_create $block scan_in_buffered_$index]
  add_buffer scan_in_buffer_$index $input_net $chain_input [port_location $scan_in]

  foreach inst $chain {
    [$inst findITerm SI] connect $chain_input
    set output [[$inst findITerm QN] getNet]
    if { $output == "NULL" } {
      set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $output
    }
    set chain_input $output
  }

  # The RTL ties the scan outputs low: that tie is cut here.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if { $old_net != "NULL" } {
    remove_dead_driver $old_net
  }
  set output_net [odb::dbNet_create $block scan_out_buffered_$index]
  $scan_out connect $output_net
  add_buffer scan_out_buffer_$index $chain_input $output_net [port_location $scan_out]

  puts $report [format "%-6d %-8s %6d  %s ... %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
dict for {domain count} $chain_count {
  puts "scan: $domain [llength [dict get $flops $domain]] flops in $count chains"
}
