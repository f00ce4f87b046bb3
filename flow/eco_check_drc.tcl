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
set xs {}
set ys {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin $::env(ECO_SITE_MARGIN)
set region [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
  [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
drt::check_drc -box $region -output_file $stage_dir/check_drc.rpt
puts "check_drc over $region"
