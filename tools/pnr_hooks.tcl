# Layout tool's own routing and repair commands, under the names that the flow's scripts call

# Routing layers that the router and the repairs keep to for the named nets
proc keep_nets_on_layers {layers names} {
  set_net_routing -layers $layers $names
}

# Nets that leave the layers kept for them, by global routes where there are no wires yet
proc report_kept_layers {} {
  report_net_routing -violators
}

# Repair of timing and limits on the routed design, in rounds that each extract, repair and route
# again. Returns the router's violations left.
proc repair_routed {extract_args setup_margin hold_margin hold_buffer_percent design_args} {
  repair_routed_timing -rounds 3 -extract_args $extract_args -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -max_buffer_percent $hold_buffer_percent] -design_args $design_args
  finish_route
}

# Extraction that also annotates the timer, as the ECO's slack and limit counts need
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Violations that the router's own check finds on the routed design
proc router_violations {} {
  utl::teeStringBegin
  detailed_route -check_only
  set text [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
  if {[llength $counts] == 0} {
    error "the router's check gave no count of violations"
  }
  lindex $counts end
}

# A try that the caller keeps or takes back, wiring and all
proc trial_begin {} {
  begin_trial
}

proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
