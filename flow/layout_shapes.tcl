# Shapes for the layout picture, taken from the final database
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set out [open $::env(SHAPES_FILE) w]

proc write_box { kind box } {
  puts $::out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc unit_of { name } {
  set name [string map {\\ {}} $name]
  if { [regexp $::env(UNITS_BANK) $name -> bank] } {
    return pc[expr { $bank / 16 }]_bg[expr { ($bank / 4) % 4 }]
  }
  foreach {unit pattern} [list west $::env(UNITS_WEST) east $::env(UNITS_EAST) center $::env(UNITS_CENTER)] {
    if { [regexp $pattern $name] } {
      return $unit
    }
  }
  return other
}

write_box die [$block getDieArea]
set core [$block getCoreArea]

# cells by unit, macros and their keep-outs
# The database keeps no halo, so the keep-outs are drawn from the floorplan
# settings: the halo all round and the wider channel on the pin side.
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set channel [expr { round($::env(MACRO_CHANNEL) * $dbu) }]
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    write_box macro $box
    incr macros
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {SIGNAL CLOCK} } {
        set pin_box [$iterm getBBox]
        set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
        set pin_y [expr { $pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
        incr pins
      }
    }
    set x0 [expr { [$box xMin] - $halo }]
    set y0 [expr { [$box yMin] - $halo }]
    set x1 [expr { [$box xMax] + $halo }]
    set y1 [expr { [$box yMax] + $halo }]
    set dx [expr { $pin_x / $pins - ([$box xMin] + [$box xMax]) / 2.0 }]
    set dy [expr { $pin_y / $pins - ([$box yMin] + [$box yMax]) / 2.0 }]
    if { abs($dx) >= abs($dy) } {
      if { $dx < 0 } {
        set x0 [expr { [$box xMin] - $channel }]
      } else {
        set x1 [expr { [$box xMax] + $channel }]
      }
    } elseif { $dy < 0 } {
      set y0 [expr { [$box yMin] - $channel }]
    } else {
      set y1 [expr { [$box yMax] + $channel }]
    }
    puts $out [format "keepout %d %d %d %d" [expr { max($x0, [$core xMin]) }] [expr { max($y0, [$core yMin]) }] \
      [expr { min($x1, [$core xMax]) }] [expr { min($y1, [$core yMax]) }]]
    continue
  }
  if { [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} } {
    continue
  }
  write_box "cell [unit_of [$inst getName]]" $box
  incr cells
}
puts "picture: $cells cells, $macros macros"

# power straps
# The straps are drawn on the layer of the block's power pins.
set straps 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in $pin_layers } {
        write_box strap $box
        incr straps
      }
    }
  }
}
puts "picture: $straps power strap shapes"

# clock wires
# Routed wires are written as centre-line segments.
proc write_wire { level net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set length 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set previous {}
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous != {} && $point != $previous } {
        puts $::out "wire $level $previous $point"
        lassign $previous x0 y0
        lassign $point x1 y1
        incr length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      }
      set previous $point
    }
  }
  return $length
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clk_sch trunk and first tree levels
# We start at the PHY clock pins and follow only buffers and the clock path
# cells. The trunk runs on past the test mux while each net has one sink, and
# the first net with more than one is the tree root's, tree level 1.
foreach port $::env(PHY_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 60 "PHY clock pin $port not found."
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      write_box "pin $port" $box
    }
  }
  lappend frontier [list [$bterm getNet] 0 0]
}
set tree_levels $::env(TREE_LEVELS)
set seen {}
while { [llength $frontier] > 0 } {
  set next {}
  foreach item $frontier {
    lassign $item net level past_mux
    set name [$net getName]
    if { [dict exists $seen $name] } {
      continue
    }
    set sinks [$net getITerms]
    set fanout 0
    foreach iterm $sinks {
      incr fanout [$iterm isInputSignal]
    }
    if { $level == 0 && $past_mux && $fanout > 1 } {
      set level 1
      set root [[$net getFirstOutput] getInst]
      write_box "label root" [$root getBBox]
      lassign [$root getLocation] root_x root_y
      puts [format "picture: tree root %s at (%.1f, %.1f)" [$root getName] [expr { $root_x / double($dbu) }] \
        [expr { $root_y / double($dbu) }]]
    }
    if { $level > $tree_levels } {
      continue
    }
    set length [write_wire $level $net]
    dict set seen $name $level
    dict lappend lengths $level $length
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set clock_cell [expr { [lsearch -exact $::env(CLOCK_PATH_CELLS) $inst_name] >= 0 }]
      if { ![$iterm isInputSignal] || !($clock_cell || [regexp {^(BUF|CKINV)} [[$inst getMaster] getName]]) } {
        continue
      }
      set sink_net [output_net $inst]
      if { $sink_net == "NULL" } {
        continue
      }
      write_box "buffer $level" [$inst getBBox]
      set sink_level [expr { $level > 0 ? $level + 1 : 0 }]
      set mux [expr { $inst_name == $::env(CTS_ROOT_CELL) }]
      if { $mux } {
        write_box "label switch" [$inst getBBox]
      }
      lappend next [list $sink_net $sink_level [expr { $past_mux || $mux }]]
    }
  }
  set frontier $next
}
close $out

if { ![dict exists $lengths 0] || [tcl::mathop::+ {*}[dict get $lengths 0]] == 0 } {
  utl::error FLW 61 "The clk_sch trunk has no routed wire."
}
for { set level 1 } { $level <= $tree_levels } { incr level } {
  if { ![dict exists $lengths $level] } {
    utl::error FLW 62 "No clk_sch tree level $level below the trunk."
  }
}
if { $macros == 0 || $straps == 0 } {
  utl::error FLW 63 "Found $macros macros and $straps power straps."
}
dict for {level values} $lengths {
  puts [format "picture: clock level %d, %d nets, %.1f um of wire" $level [llength $values] \
    [expr { [tcl::mathop::+ {*}$values] / double($dbu) }]]
}
