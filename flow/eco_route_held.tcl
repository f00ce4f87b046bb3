# ECO detailed route that moves no other net: a scratch session in which
# every routed net near the change stands as routing obstructions of its own
# shapes, so that the router can route only the nets that the edit unrouted.
# Their wiring is then spliced into the edited layout (flow/def_splice.py).
source flow/load.tcl
read_checkpoint
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set channel [open $::env(ECO_REPORT)]
foreach line [split [read $channel] "\n"] {
  if { [lindex $line 0] == "rerouted" } {
    lappend changed [lindex $line 1]
  }
}
close $channel

# the region around the change: the pins of the nets to route
set margin [ord::microns_to_dbu $::env(ECO_HOLD_MARGIN_UM)]
set boxes {}
foreach name $changed {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 70 "Held route: net $name not found."
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}

proc near_change { box } {
  foreach region $::boxes {
    lassign $region x1 y1 x2 y2
    if { [$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2 } {
      return 1
    }
  }
  return 0
}

# Held nets become obstructions of their wires' shapes, vias cut by cut.
set held 0
set obstructions 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] || [$net getName] in $changed || ![near_change [$wire getBBox]] } {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        # A via's boxes lie around its origin, the centre of its outline.
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        set dx [expr { [$shape xMin] - [$outline xMin] }]
        set dy [expr { [$shape yMin] - [$outline yMin] }]
        set rects {}
        foreach box [$via getBoxes] {
          lappend rects [list [$box getTechLayer] [expr { [$box xMin] + $dx }] [expr { [$box yMin] + $dy }] \
            [expr { [$box xMax] + $dx }] [expr { [$box yMax] + $dy }]]
        }
      } else {
        set rects [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach rect $rects {
        odb::dbObstruction_create $block {*}$rect
        incr obstructions
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held route: [llength $changed] nets to route, $held nets held as $obstructions obstructions"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $stage_dir/held_drc.rpt -output_maze $stage_dir/held_maze.log \
  -drc_report_iter_step 5 -verbose 1
elapsed "held detailed route"
write_def $stage_dir/held.def
