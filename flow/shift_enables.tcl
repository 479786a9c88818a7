# Scan enable held at the scan flops in shift mode
# The shift constraints hold the scan_en port at 1. That also holds every clock gate's test enable
# at 1, and the open timer then passes no clock edge through the gates, so the registers behind
# them go untimed: on release 2.0's layout it read hold in shift at SS as 24.31 ps, where sign-off
# times those registers and finds 7.40 ps. The case therefore moves to the scan flops' own SE pins,
# which select the scan path as before, and the gates pass the clock. scan_en stays at 1 for the
# whole shift, so the gates' own checks of their test enable are left out rather than left
# unconstrained.
# The case must stand at the flops before the constraints read any clock arrival, or the port
# budgets' reference counts other sinks than sign-off's timer, which times the gated registers:
# held at the port, the open timer counted 2,796 sinks of core_clk against sign-off's 6,269 on
# release 3.0.1's layout, their mean arrivals at SS lay 3.7 ps apart, and the hand-off file missed
# sign-off's hold slack in shift by 2.2 ps on a scan input path. scan_enable_at_flops_in_constraints
# is therefore called before the constraints are read, and it turns their case on scan_en into
# this one.
proc hold_scan_enable_at_flops {} {
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == SE"]
  if {[llength $enables] == 0} {
    error "no scan flop enable found for the shift mode"
  }
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  timer_case_analysis 1 $enables
  set_disable_timing $gate_enables
  return [llength $enables]
}

proc scan_enable_at_flops_in_constraints {} {
  rename ::set_case_analysis ::timer_case_analysis
  proc ::set_case_analysis {value objects} {
    set port [get_ports -quiet scan_en]
    if {$value eq "1" && [llength $objects] == 1 && [llength $port] == 1
        && [get_full_name $objects] eq [get_full_name $port]} {
      puts "scan enable held at [hold_scan_enable_at_flops] scan flops"
      return
    }
    timer_case_analysis $value $objects
  }
}
