source [file join [file dirname [info script]] clock.tcl]

# Signals on M2 to M7, clock trunks on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
apply_trunk_rules

# The route stage's repairs keep their own setup margin
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_SLACK_MARGIN)
