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
