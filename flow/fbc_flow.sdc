# Layout constraints: the functional mode with scan_en left free, so that
# the chains' shift paths get hold repair as well
source $::env(FUNCTIONAL_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en is timed on core_clk here so that hold repair sees the shift paths. It changes only in
# shift, where sign-off gives it 40% of the 10 ns period, so its setup takes the whole core period
# here. With 400 ps at 909 ps, its buffer tree to the far clock gates and APB registers set the
# layout's worst setup and drew the repairs away from the functional paths.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# test_mode is held by case analysis in every mode, which hides the slew and load of its net from
# the repairs, while sign-off still judges them. Here it is left free, so that its buffer tree
# keeps its limits, and no path starts from it.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
