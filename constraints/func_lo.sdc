# Angora-PCS func_lo: clk_sch on clk_hbm_b at 600 MHz

set mode func_lo
set sch_master clk_hbm_b
set idle_source_pin u_clock_switch.u_join/A
set east_output_delay 750
set east_input_delay 670

source [file join [file dirname [info script]] functional.tcl]
