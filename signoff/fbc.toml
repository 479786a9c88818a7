# Sign-off configuration of the fbc level at 1.0 GHz
include = ["signoff/fbc.limits.toml", "signoff/fbc_crossings.toml", "signoff/fbc_block.toml"]

# The constraints take the grade's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# The workload at the grade's period
[power]
workload = "test=workload +period_ns=1.0"

# Release 2.0: power at TT on the workload at least 10% below release 1.3's 78.78 mW
[[goal]]
figure = "power_mw"
max = 70.9
