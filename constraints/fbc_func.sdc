# Functional mode of fbc, in ps and fF

# Clocks
# The core period is the speed grade's, 1000 or 909 ps, which each grade's sign-off configuration
# and the layout flow set.
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Test inputs
# Scan and test mode are off in functional operation, which selects the flops' data inputs, the
# clock gates' own enables and the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
# Test mode off, for the same reason.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fbc_common.tcl]

# core_clk ports
set core_outside [at_reference_register core_clk]

# Pixel stream
set pixel_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core_outside -max [input_from_mean core_clk 400] $pixel_inputs
set_input_delay {*}$core_outside -min [input_from_mean core_clk 0] $pixel_inputs
set_output_delay {*}$core_outside -max [output_from_mean core_clk 400] [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min [output_from_mean core_clk 0] [get_ports s_axis_tready]

# Write master, constant fields included
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max [input_from_mean core_clk 550] $axi_inputs
set_input_delay {*}$core_outside -min [input_from_mean core_clk 0] $axi_inputs
set_output_delay {*}$core_outside -max [output_from_mean core_clk 550] $axi_outputs
set_output_delay {*}$core_outside -min [output_from_mean core_clk 0] $axi_outputs

# Read-return pass-through
set return_inputs [get_ports rr_in_*]
set return_outputs [get_ports rr_out_*]
set_input_delay {*}$core_outside -max [input_from_mean core_clk 500] $return_inputs
set_input_delay {*}$core_outside -min [input_from_mean core_clk 0] $return_inputs
set_output_delay {*}$core_outside -max [output_from_mean core_clk 500] $return_outputs
set_output_delay {*}$core_outside -min [output_from_mean core_clk 0] $return_outputs

# apb_clk ports
set apb_outside [at_reference_register apb_clk]

# Registers
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_outside -max [input_from_mean apb_clk 4000] $apb_inputs
set_input_delay {*}$apb_outside -min [input_from_mean apb_clk 0] $apb_inputs
set_output_delay {*}$apb_outside -max [output_from_mean apb_clk 4000] $apb_outputs
set_output_delay {*}$apb_outside -min [output_from_mean apb_clk 0] $apb_outputs

# Test ports
# The stitched chains leave a path from scan_in to the first flop and from the last flop to
# scan_out in this mode too. They take 400 ps, 40% of the 1000 ps period and more than 40% of 909 ps.
set core_test_inputs {}
set core_test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs [get_ports [format {scan_in[%d]} $chain]]
    lappend core_test_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_outside -max [input_from_mean core_clk 400] $core_test_inputs
set_input_delay {*}$core_outside -min [input_from_mean core_clk 0] $core_test_inputs
set_output_delay {*}$core_outside -max [output_from_mean core_clk 400] $core_test_outputs
set_output_delay {*}$core_outside -min [output_from_mean core_clk 0] $core_test_outputs
set_input_delay {*}$apb_outside -max [input_from_mean apb_clk 4000] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min [input_from_mean apb_clk 0] [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max [output_from_mean apb_clk 4000] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min [output_from_mean apb_clk 0] [get_ports {scan_out[15]}]
