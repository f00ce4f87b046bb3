# Clock tree: one clk_sch tree from the clock switch output for both rates,
# and the clk_fab tree from the west test mux
source flow/load.tcl
read_checkpoint
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The platform estimates clock wires at 51 ohm/um, but the trunks run on M5
# at about 19, and a tree built for the higher figure has 100 ps more insertion.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Each macro clock pin sits behind its own clock gate, whose clock input is a
# sink of the register tree, so the macros hang on that tree and get no macro
# tree of their own.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
elapsed "clock_tree_synthesis"

global_connect
detailed_placement
check_placement -verbose
elapsed "detailed placement"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $stage_dir/clock_skew.rpt
report_clock_latency -digits 1 > $stage_dir/clock_latency.rpt
check_supply
check_macros
report_area
write_checkpoint
