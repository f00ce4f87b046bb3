# Angora-PCS clock switch handshake and asynchronous inputs, in every mode
#
# The east ports also count from the PHY clocks, so these exceptions name the
# synchronizers' first stages rather than whole clocks.

# The rate select enters the switch handshake through a two-flop synchronizer in each PHY clock domain.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_sch] -to [get_cells u_clock_switch.select_?_meta_reg]
set_false_path -hold -from [get_clocks clk_sch] -to [get_cells u_clock_switch.select_?_meta_reg]

# The open source is reported to clk_sch through two-flop synchronizers.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks {clk_hbm_a clk_hbm_b}] -to [get_cells u_open_?_sync.meta_reg]
set_false_path -hold -from [get_clocks {clk_hbm_a clk_hbm_b}] -to [get_cells u_open_?_sync.meta_reg]

# The clk_hbm_a enable reaches the busy synchronizer on the clk_hbm_b side.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_hbm_a] -to [get_cells u_clock_switch.busy_a_meta_reg]
set_false_path -hold -from [get_clocks clk_hbm_a] -to [get_cells u_clock_switch.busy_a_meta_reg]
# Same handshake, from clk_hbm_b to clk_hbm_a
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_hbm_b] -to [get_cells u_clock_switch.busy_b_meta_reg]
set_false_path -hold -from [get_clocks clk_hbm_b] -to [get_cells u_clock_switch.busy_b_meta_reg]

# asynchronous inputs
set async_inputs [get_ports {rst_fab_n rst_sch_n strap_rate_lo}]
set_input_delay 0 $async_inputs

# The reset pins reach only the clear pins of the reset synchronizers, which
# release on their own clocks. The synchronizer outputs assert at once and
# reach the synchronous clears of the flops that they reset, fab_req_ready,
# the east port idle gate, the clock switch's select, whose synchronizers the
# same pin clears, and two clk_fab flops that register them for the FIFO write
# and the clean flag. No other flop takes them into its D input.
# The assertion is held far longer than the bound. The strap is static while
# any clock runs. The unclocked input delay above starts their paths at the
# pins.
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
