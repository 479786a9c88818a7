# Scan shift mode of fbc, in ps and fF

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]

# Test inputs
# Shift holds scan enable high, which selects the scan inputs of every flop and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers during the whole test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fbc_common.tcl]

# Port budgets, 40% of the shift period
set shift_budget [expr {0.4 * $shift_period}]

# core_clk ports and chains 0 to 14
set core_outside [at_reference_register core_clk]
set core_inputs [get_ports -filter "direction == input" {s_axis_* m_axi_* rr_in_*}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axi_* rr_out_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports [format {scan_in[%d]} $chain]]
    lappend core_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_outside -max [input_from_mean core_clk $shift_budget] $core_inputs
set_input_delay {*}$core_outside -min [input_from_mean core_clk 0] $core_inputs
set_output_delay {*}$core_outside -max [output_from_mean core_clk $shift_budget] $core_outputs
set_output_delay {*}$core_outside -min [output_from_mean core_clk 0] $core_outputs

# apb_clk ports and chain 15
set apb_outside [at_reference_register apb_clk]
set apb_inputs [get_ports -filter "direction == input" {apb_p* scan_in[15]}]
set apb_outputs [get_ports -filter "direction == output" {apb_p* scan_out[15]}]
set_input_delay {*}$apb_outside -max [input_from_mean apb_clk $shift_budget] $apb_inputs
set_input_delay {*}$apb_outside -min [input_from_mean apb_clk 0] $apb_inputs
set_output_delay {*}$apb_outside -max [output_from_mean apb_clk $shift_budget] $apb_outputs
set_output_delay {*}$apb_outside -min [output_from_mean apb_clk 0] $apb_outputs
