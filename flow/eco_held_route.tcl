# ECO detailed route in the scratch copy whose other nets are held as
# special wires (flow/eco_wires.py)
source flow/load.tcl
read_checkpoint

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A pin without access (DRT-1231) stops the stage. Its neighbours can't be
# unrouted here, and a route of every net would be no ECO. Routes that
# converge do so within six iterations, so 20 end one that doesn't.
detailed_route -output_drc $stage_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1
elapsed "detailed route"

write_db $stage_dir/routed_copy.odb

# Any marker left fails the stage.
if { [file size $stage_dir/route_drc.rpt] > 0 } {
  utl::error FLW 66 "ECO route: markers left, see $stage_dir/route_drc.rpt."
}
