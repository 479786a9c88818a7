name,figure,value
fbc,bench_block_cycles,16
fbc,bench_coding_palette_off_block_cycles,16
fbc,bench_coding_raw_block_cycles,17
fbc,bench_input_block_cycles,16
fbc,bench_input_raw_block_cycles,16.955
fbc,bench_raw_block_cycles,17
fbc,cell_area_um2,6351.08
fbc,core_area_um2,13089.9
fbc,die_area_um2,13722.6
fbc,excepted_endpoints,4623
fbc,exceptions,11
fbc,hold_slack_ns,0.007796
fbc,max_delays_ns,1
fbc,period_ns,1
fbc,power_mw,65.6977
fbc,setup_slack_ns,0.067413
fbc,synth_cells,30527
fbc,timed_endpoints,28294
fbc,wire_length_um,308670
