name,figure,value
fbc,bench_block_cycles,16
fbc,bench_input_block_cycles,16
fbc,bench_input_raw_block_cycles,16.955
fbc,bench_raw_block_cycles,17
fbc,cell_area_um2,6391.65
fbc,core_area_um2,13089.9
fbc,die_area_um2,13722.6
fbc,excepted_endpoints,4525
fbc,exceptions,11
fbc,hold_slack_ns,0.006271
fbc,max_delays_ns,1
fbc,period_ns,1
fbc,power_mw,79.0384
fbc,setup_slack_ns,0.0754
fbc,synth_cells,34071
fbc,timed_endpoints,28044
fbc,wire_length_um,318444
fbc_eco1,bench_block_cycles,16
fbc_eco1,bench_coding_palette_off_block_cycles,16
fbc_eco1,bench_coding_raw_block_cycles,17
fbc_eco1,bench_input_block_cycles,16
fbc_eco1,bench_input_raw_block_cycles,16.955
fbc_eco1,bench_raw_block_cycles,17
fbc_eco1,cell_area_um2,6413.49
fbc_eco1,core_area_um2,13089.9
fbc_eco1,die_area_um2,13722.6
fbc_eco1,excepted_endpoints,4553
fbc_eco1,exceptions,11
fbc_eco1,hold_slack_ns,0.006315
fbc_eco1,max_delays_ns,1
fbc_eco1,period_ns,1
fbc_eco1,power_mw,78.7827
fbc_eco1,setup_slack_ns,0.064081
fbc_eco1,synth_cells,34108
fbc_eco1,timed_endpoints,28076
fbc_eco1,wire_length_um,323135
