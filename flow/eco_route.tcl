# ECO detailed route of the nets that the edits unrouted
source flow/load.tcl
read_checkpoint

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# nets to route
# The edit sessions have unrouted the nets of new and resized cells. Nets of
# pins that an earlier attempt could not reach join them, and the last
# attempt unroutes every signal net.
set block [ord::get_db_block]
set unrouted {}
if { $::env(ECO_ROUTE_ALL) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      lappend unrouted $net
    }
  }
} else {
  set channel [open $::env(ECO_UNREACHED_PINS)]
  foreach pin [split [string trim [read $channel]] "\n"] {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if { $iterm == "NULL" } {
      set iterm [$block findITerm $pin]
    }
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 40 "ECO route: unreached pin $pin not found."
    }
    lappend unrouted [$iterm getNet]
  }
  close $channel
}
set destroyed 0
foreach net $unrouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set open 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
       && [$net getWire] == "NULL" } {
    incr open
  }
}
puts "eco route: $destroyed nets unrouted here, $open signal nets without wires"

detailed_route -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1
elapsed "detailed route"

finish_route
