# Scan enable held at the scan flops in shift mode
# The shift constraints hold the scan_en port at 1. That also holds every clock gate's test enable
# at 1, and the open timer then passes no clock edge through the gates, so the registers behind
# them go untimed: on release 2.0's layout it read hold in shift at SS as 24.31 ps, where sign-off
# times those registers and finds 7.40 ps. The case therefore moves to the scan flops' own SE pins,
# which select the scan path as before, and the gates pass the clock. scan_en stays at 1 for the
# whole shift, so the gates' own checks of their test enable are left out rather than left
# unconstrained.
proc hold_scan_enable_at_flops {} {
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == SE"]
  if {[llength $enables] == 0} {
    error "no scan flop enable found for the shift mode"
  }
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
  set_disable_timing $gate_enables
  return [llength $enables]
}
