# Functional ECO on the routed database: the patch of flow/eco_patch.py
# (ECO_PATCH), new cells only in the space that filler cells held, every
# other cell where it is, and only the nets whose pins changed unrouted
source flow/load.tcl
read_checkpoint
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# Names in the patch are Verilog names, in the database brackets of flattened
# names are escaped, and bus bits of ports are not.
proc db_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc db_inst { name } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc patch_net { kind name } {
  if { $kind == "new" } {
    set net [$::block findNet $name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $::block $name]
    }
  } else {
    set net [db_net $name]
  }
  if { $net == "NULL" } {
    utl::error FLW 60 "ECO patch: net $name not found."
  }
  return $net
}

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route -start_incremental

# patch
set changed_nets [dict create]
set channel [open $::env(ECO_PATCH)]
set lines [split [read $channel] "\n"]
close $channel

# Loads of a replaced net move first, so that a new gate that reads the old
# net keeps it.
set moved 0
foreach line $lines {
  if { [lindex $line 0] != "replace" } {
    continue
  }
  lassign $line - old_name kind new_name
  set old_net [patch_net old $old_name]
  set new_net [patch_net $kind $new_name]
  if { [$old_net getBTerms] != {} } {
    utl::error FLW 61 "ECO patch: replaced net $old_name drives a port."
  }
  foreach iterm [$old_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $new_net
      incr moved
    }
  }
  dict set changed_nets [$old_net getName] 1
  dict set changed_nets [$new_net getName] 1
}

set added {}
foreach line $lines {
  switch -- [lindex $line 0] {
    cell {
      lassign $line - name master_name source
      set master [[ord::get_db] findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 62 "ECO patch: master $master_name not found."
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    pin {
      lassign $line - name pin kind net_name
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      if { $inst == "NULL" || $iterm == "NULL" } {
        utl::error FLW 63 "ECO patch: pin $name/$pin not found."
      }
      set net [patch_net $kind $net_name]
      $iterm connect $net
      dict set changed_nets [$net getName] 1
    }
  }
}
global_connect

# dead logic: gates whose outputs no longer reach anything, starting at the
# drivers of the replaced nets (the clock tree's dummy loads drive nothing
# from the start and stay)
proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

set removed {}
set candidates {}
foreach line $lines {
  if { [lindex $line 0] == "replace" } {
    set driver [driver_inst [patch_net old [lindex $line 1]]]
    if { $driver != "NULL" } {
      lappend candidates $driver
    }
  }
}
while { $candidates != {} } {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set master [$inst getMaster]
  if { [$master isSequential] || [$master getType] != "CORE" } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTerms] != {}) } {
      set used 1
    }
  }
  if { $used } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set changed_nets [$net getName] 1
    if { [$iterm isInputSignal] } {
      set driver [driver_inst $net]
      if { $driver != "NULL" && $driver != $inst && $driver ni $candidates } {
        lappend candidates $driver
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getITerms] == {} && [$net getBTerms] == {} } {
    dict unset changed_nets $name
    odb::dbNet_destroy $net
  }
}

# placement: each new cell starts at the centre of the placed cells it
# connects to, old ones first, and legalisation moves only new cells, into
# the space that filler held
proc start_location { inst added with_new } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst || (!$with_new && $other_inst in $added) } {
        continue
      }
      if { [$other_inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED} } {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { $xs == {} } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

foreach with_new {0 1} {
  foreach inst $added {
    if { [$inst getPlacementStatus] == "PLACED" } {
      continue
    }
    set location [start_location $inst $added $with_new]
    if { $location != {} } {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if { [$inst getPlacementStatus] != "PLACED" } {
    utl::error FLW 64 "ECO patch: [$inst getName] connects to no placed cell."
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && $inst ni $added } {
    $inst setPlacementStatus LOCKED
  }
}

# sites under busy metal
# Filler space often lies under released M2 and M3 wires. A new cell there
# has pins with no free track, which the router reaches only by moving those
# wires, so such sites are blocked while the new cells are legalised.
set xs {}
set ys {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set margin $::env(ECO_SITE_MARGIN)
set region [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
  [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
set out [open $stage_dir/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed_nets]] "\n"]
close $out
puts [exec openroad -python -no_splash -exit flow/eco_wires.py sites $::env(STAGE_INPUT) \
  $stage_dir/changed_nets.txt {*}$region $stage_dir/busy_sites.txt 2>@1]
set busy {}
set channel [open $stage_dir/busy_sites.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  lappend busy [odb::dbBlockage_create $block {*}$line]
}
close $channel

detailed_placement
foreach blockage $busy {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

elapsed "placement of new cells"

# Every net whose pins changed loses its wires for the router.
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set rerouted 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
elapsed "incremental global route"

# report
set out [open $stage_dir/eco.rpt w]
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed {
  puts $out "removed $name [dict get $start_insts $name]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $out "rerouted $name"
}
close $out
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_insts $name] && [dict get $start_insts $name] != [[$inst getMaster] getName] } {
    incr moved_cells
  }
}
set summary [format "eco %s: %d cells added, %d removed, %d resized, %d loads moved, %d nets to route" \
  $prefix [llength $added] [llength $removed] $moved_cells $moved $rerouted]
puts $summary
set out [open $stage_dir/eco.summary w]
puts $out $summary
close $out

check_supply
report_area
puts [format "slvt %.1f%% of cells" [slvt_share]]
write_checkpoint

# Each new cell must stand on free sites.
puts [exec openroad -python -no_splash -exit flow/eco_wires.py placed $stage_dir/$design.odb \
  $stage_dir/eco.rpt $stage_dir/busy_sites.txt 2>@1]
