# Simulator commands of the project's own checks

# Four-state RTL simulation
SIM_FOUR_STATE = poppy sim --threads 4 --seed 1

# Two-state simulation of the layout's gate netlist
SIM_GATES_BUILD = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
SIM_GATES_RUN_ARGS = +verilator+rand+reset+2

# Two-state build of the bench with the RTL, for the run at another palette size
SIM_BENCH_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module fbc_tb

# Four-state run of the bench with the RTL, for the enable duty monitor
SIM_DUTY = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps

# Two-state builds of the bench on the RTL and on a gate netlist, for the clock gates' activity
SIM_ACTIVITY_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -j 4 --top-module fbc_tb
SIM_ACTIVITY_RUN_ARGS = +verilator+rand+reset+2

# Bench runs on a copy of the RTL with one register file's clock gate forced open, four-state and
# two-state, with assertions on
SIM_BENCH_FOUR_STATE = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps --top fbc_tb
SIM_BENCH_ASSERT_BUILD = poppy verilate --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module fbc_tb
