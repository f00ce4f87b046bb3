name,figure,value
angora_pcs,bench_latency_cycles,8
angora_pcs,bench_throughput_hi_gbytes_per_s,51.2
angora_pcs,bench_throughput_lo_gbytes_per_s,38.4
angora_pcs,cell_area_um2,11671.4
angora_pcs,core_area_um2,22175.6
angora_pcs,die_area_um2,22863.8
angora_pcs,die_aspect,2
angora_pcs,excepted_endpoints,48780
angora_pcs,exceptions,31
angora_pcs,hold_slack_ns,0.000451
angora_pcs,max_delays_ns,1
angora_pcs,period_ns,1.25
angora_pcs,power_mw,46.5785
angora_pcs,setup_slack_ns,0.002508
angora_pcs,synth_cells,74930
angora_pcs,timed_endpoints,76713
angora_pcs,wire_length_um,500587
angora_pcs_counter_clear,bench_latency_cycles,8
angora_pcs_counter_clear,bench_throughput_hi_gbytes_per_s,51.2
angora_pcs_counter_clear,bench_throughput_lo_gbytes_per_s,38.4
angora_pcs_counter_clear,cell_area_um2,11722.2
angora_pcs_counter_clear,core_area_um2,22175.6
angora_pcs_counter_clear,die_area_um2,22863.8
angora_pcs_counter_clear,die_aspect,2
angora_pcs_counter_clear,excepted_endpoints,48774
angora_pcs_counter_clear,exceptions,31
angora_pcs_counter_clear,hold_slack_ns,0.004126
angora_pcs_counter_clear,max_delays_ns,1
angora_pcs_counter_clear,period_ns,1.25
angora_pcs_counter_clear,power_mw,46.6021
angora_pcs_counter_clear,setup_slack_ns,0.003796
angora_pcs_counter_clear,synth_cells,75183
angora_pcs_counter_clear,timed_endpoints,76701
angora_pcs_counter_clear,wire_length_um,509050
