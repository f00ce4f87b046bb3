# First iteration of release 1.1's ECO route alone, with its markers
# The released ECO route (flow/eco_route.tcl) on the edited database, stopped
# after the router's first pass, so that the nets it moved there and the
# markers it left can be told from those of the repair passes.
source flow/load.tcl
read_checkpoint

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $stage_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 1 -verbose 1
elapsed "first pass"

write_def $stage_dir/$design.def
