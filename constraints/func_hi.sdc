# Angora-PCS func_hi: clk_sch on clk_hbm_a at 800 MHz

set mode func_hi
set sch_master clk_hbm_a
set idle_source_pin u_clock_switch.u_join/B
set east_output_delay 560
set east_input_delay 500

source [file join [file dirname [info script]] functional.tcl]
