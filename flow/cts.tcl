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

# macro clock gates off the tree
# Each macro clock pin sits behind its own clock gate. The builder counts
# those gates as macro sinks and gives them a tree of their own, which
# reached them 330 ps ahead of the flops, so they are taken off clk_sch for
# the build and hung on the register tree after it.
set block [ord::get_db_block]
set root_net [[[$block findInst $::env(CTS_ROOT_CELL)] findITerm $::env(CTS_ROOT_PIN)] getNet]
set gates {}
foreach iterm [$root_net getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
    lappend gates [$iterm getInst]
    $iterm disconnect
  }
}
puts "cts: [llength $gates] macro clock gates taken off [$root_net getName]"

# PHY clock pins
# Each PHY clock pin drives the switch's clock gate and the seven handshake
# flops of its own domain. A strong buffer beside the pin takes that load, so
# no port drives logic directly.
foreach port $::env(PHY_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron] - 2.0 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PHY_CLOCK_BUFFER) -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Only clk_sch and the clk_fab tree are built. The PHY clock nets join their
# pins to the switch and its handshake flops, all fixed or placed beside them.
clock_tree_synthesis -clk_nets [list [$root_net getName] $::env(CTS_FAB_NET)] \
  -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
elapsed "clock_tree_synthesis"

# trunk buffer
# The builder puts its root buffer at the centre of the clk_sch loads, about
# 100 um from the switch, and leaves that wire to the test mux, whose output
# slew then reached 126 ps. A strong buffer beside the mux drives it instead.
set mux [$block findInst $::env(CTS_ROOT_CELL)]
set mux_net [[$mux findITerm $::env(CTS_ROOT_PIN)] getNet]
set dbu [$block getDbUnitsPerMicron]
lassign [$mux getLocation] mux_x mux_y
set trunk [insert_buffer -net [$mux_net getName] -buffer_cell $::env(CTS_TRUNK_BUFFER) \
  -location [list [expr { $mux_x / double($dbu) - 3.0 }] [expr { $mux_y / double($dbu) }]] \
  -buffer_name clk_sch_trunk -net_name clk_sch_trunk]
set trunk [$block findInst [get_full_name $trunk]]
set trunk_net [[$trunk findITerm Y] getNet]
puts "cts: trunk buffer [$trunk getName] drives [$trunk_net getName]"
# Double spacing only: a wire of twice the minimum width on M4 or M5 breaks
# the deck's rule against even multiples of it (M5.W.3).
create_ndr -name clock_trunk -spacing {M4:M5 0.048 M6:M7 0.064}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# clock inverters
# Every buffer of the clk_sch path delays the falling edge 2 to 5 ps more
# than the rising one, which shortens the low phase at the sinks. The trunk,
# the root, the three H-tree levels and the cluster level become CKINVDC
# inverters, six inverting levels, so that each edge takes the rising delay
# of half of them and the falling delay of the others. The leaves stay
# buffers: the macro clock gates join the cluster nets above them. The
# inverters are wider than some of their buffers, and detailed placement
# below legalizes them.
source scripts/clock_duty.tcl
lassign [clock_duty::apply_inverters $block $clock_duty::rebuilt_inverters 0] inverted inverted_nets
puts "cts: [llength $inverted] tree buffers turned into clock inverters"

# macro clock gates on the register tree
# Each gate takes the net one level above the leaf of the nearest scan flop:
# the gate then stands in for the leaf buffer, so the macro clock pin is
# reached at the time of the flops.
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if { $driver != "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]] } {
    lappend leaves [list [$inst getLocation] [[[$driver getInst] findITerm A] getNet]]
  }
}
foreach gate $gates {
  lassign [$gate getLocation] x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign [lindex $leaf 0] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [lindex $leaf 1]
    }
  }
  [$gate findITerm CLK] connect $best
  puts [format "cts: %s on %s, %.1f um away" [$gate getName] [$best getName] [expr { $best_distance / double($dbu) }]]
}

global_connect
detailed_placement
check_placement -verbose
elapsed "detailed placement"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1 > $stage_dir/clock_skew_$scene.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 > $stage_dir/clock_latency_$scene.rpt
}
check_supply
check_macros
report_area
write_checkpoint
