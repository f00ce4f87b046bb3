# The router's own rule check on the spliced ECO database, around the edit
# In the held copy the router does not judge corner spacing against special
# wires, so the spliced database, where every net is a normal net again, is
# checked here over the cells of the routed nets.
source flow/load.tcl
read_checkpoint
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set channel [open $stage_dir/routed_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set margin $::env(ECO_SITE_MARGIN)

# tiles
# One check over a region the size of the core needed more than 47 GB, so it
# runs in tiles of 30 um, each near a cell of a routed net.
set tile 30000
set die [$block getDieArea]
set near {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    for { set x [expr { ([$box xMin] - $margin) / $tile }] } { $x <= ([$box xMax] + $margin) / $tile } { incr x } {
      for { set y [expr { ([$box yMin] - $margin) / $tile }] } { $y <= ([$box yMax] + $margin) / $tile } { incr y } {
        dict set near $x,$y 1
      }
    }
  }
}
set out [open $stage_dir/check_drc.rpt w]
set checked 0
foreach key [lsort -dictionary [dict keys $near]] {
  lassign [split $key ,] x y
  set box [list [expr { max($x * $tile, [$die xMin]) }] [expr { max($y * $tile, [$die yMin]) }] \
    [expr { min(($x + 1) * $tile, [$die xMax]) }] [expr { min(($y + 1) * $tile, [$die yMax]) }]]
  if { [lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3] } {
    continue
  }
  drt::check_drc -box $box -output_file $stage_dir/check_drc_tile.rpt
  set channel [open $stage_dir/check_drc_tile.rpt]
  puts -nonewline $out [read $channel]
  close $channel
  incr checked
}
close $out
file delete $stage_dir/check_drc_tile.rpt
puts "check_drc over $checked tiles of $tile database units"
