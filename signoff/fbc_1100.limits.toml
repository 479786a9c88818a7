# Mamore-FBC at 1.1 GHz: limits of the specification's faster speed grade, automotive grade, ASAP7
# The same block, outline and grade as signoff/fbc.limits.toml, with a core period of 909 ps.

kind = "block"
kit = "asap7"

# Planned synthesized size, set at twice the estimate of 48,000 placed instances
cells = 96000

[timing]
max_slew_ns = 0.080
# Every set_max_delay, in either mode, is one core period at most
max_delay_ns = 0.909

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode: the specification's absolute figures, kept at the shorter period
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["rr_in_*", "rr_out_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports, every port in shift mode, drivers and loads
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2
clock_slew_ps = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's 4 mW per register file, scaled by 1.1 with the core clock
[power.macro_mw]
fakeregfile_64x64 = 4.4
fakeregfile_32x46 = 4.4
fakeregfile_128x64 = 4.4

# Throughput: cycles per block, compressible and incompressible
[[goal]]
figure = "bench_block_cycles"
max = 16.0

[[goal]]
figure = "bench_raw_block_cycles"
max = 17.0

# Outline fixed at RTL freeze: 148.176 x 92.610 um, 1.6:1 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13723
