name,figure,value
fbc,bench_block_cycles,16
fbc,bench_coding_palette_off_block_cycles,16
fbc,bench_coding_raw_block_cycles,17
fbc,bench_input_block_cycles,16
fbc,bench_input_raw_block_cycles,16.955
fbc,bench_raw_block_cycles,17
fbc,cell_area_um2,6272.39
fbc,core_area_um2,13089.9
fbc,die_area_um2,13722.6
fbc,excepted_endpoints,4625
fbc,exceptions,11
fbc,hold_slack_ns,0.008014
fbc,max_delays_ns,1
fbc,period_ns,1
fbc,power_mw,65.6392
fbc,setup_slack_ns,0.149393
fbc,synth_cells,30154
fbc,timed_endpoints,28300
fbc,wire_length_um,320267
fbc_1100,bench_block_cycles,16
fbc_1100,bench_coding_palette_off_block_cycles,16
fbc_1100,bench_coding_raw_block_cycles,17
fbc_1100,bench_input_block_cycles,16
fbc_1100,bench_input_raw_block_cycles,16.955
fbc_1100,bench_raw_block_cycles,17
fbc_1100,cell_area_um2,6272.39
fbc_1100,core_area_um2,13089.9
fbc_1100,die_area_um2,13722.6
fbc_1100,excepted_endpoints,4625
fbc_1100,exceptions,11
fbc_1100,hold_slack_ns,0.008014
fbc_1100,max_delays_ns,0.909
fbc_1100,period_ns,0.909
fbc_1100,power_mw,71.9725
fbc_1100,setup_slack_ns,0.058393
fbc_1100,synth_cells,30154
fbc_1100,timed_endpoints,28300
fbc_1100,wire_length_um,320267
