# Detailed route and filler cells
source flow/load.tcl
read_checkpoint

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1
elapsed "detailed route"

finish_route
