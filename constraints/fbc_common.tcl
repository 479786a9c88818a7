# Constraints shared by the functional and shift modes

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Automotive grade
source [file join [file dirname [info script]] grade.tcl]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Mean clock arrival for the port budgets, and the rule that names their reference register
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]

# Crossings between core_clk and apb_clk
# The two clocks are asynchronous and every crossing ends in a synchronizer, or in a word that a
# synchronized flag qualifies, so only the wire and logic up to the first stage is bounded, by one
# core period of the grade in both modes.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same bound as above, in the other direction.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks has no meaning, other direction.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Asynchronous resets
set resets [get_ports {core_rst_n apb_rst_n}]
# core_rst_n and apb_rst_n assert at any time and are released through the reset synchronizers
# (bypassed in test mode), so their paths into the registers are bounded like a crossing.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from $resets
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $resets
# The handshake outputs fall with the reset, asynchronously, and the partner at each port is reset
# with them, so no clock samples these paths.
set_false_path -from $resets -to [all_outputs]
