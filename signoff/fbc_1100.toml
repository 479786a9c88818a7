# Sign-off configuration of the fbc level at 1.1 GHz, on the same routed layout as the 1.0 GHz grade
include = ["signoff/fbc_1100.limits.toml", "signoff/fbc_crossings.toml", "signoff/fbc_block.toml"]

# The constraints take the grade's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]
vars = { CORE_PERIOD = "909" }

# The workload at the grade's period
[power]
workload = "test=workload +period_ns=0.909"

# Power at TT on the workload: the 1.0 GHz goal of 70.9 mW times 1.1, the same energy per block
[[goal]]
figure = "power_mw"
max = 78.0
