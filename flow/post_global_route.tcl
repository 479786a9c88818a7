source [file join [file dirname [info script]] clock.tcl]

# Slew and load after the timing repairs of this stage
# Setup repair here takes buffers out of long nets that have slack to spare, and hold repair adds
# buffers, after the design repair has run. Without a second design repair the router starts
# from nets that are over the aim, and the ECO round then mends them with no margin at all.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Clock drivers on global routes
# The placement estimate takes the trunk nets' Steiner length, and the routed trunk nets, on M6
# and M7 around the straps, come out half as long again, so a trunk driver sized on the placement
# is over the 50 ps limit at SS once routed. On global routes the estimate came within a few ps
# of the routed slew on the longest trunk nets and above it on the rest, so the aim here keeps
# 5 ps of the limit in hand.
estimate_parasitics -global_routing
for {set pass 0} {$pass < 3} {incr pass} {
  global_route -start_incremental
  set resized [size_clock_drivers 45]
  puts "Clock tree: $resized clock drivers sized up or split on global routes"
  if {$resized == 0} {
    global_route -end_incremental
    break
  }
  global_connect
  detailed_placement
  apply_trunk_rules
  global_route -end_incremental
  estimate_parasitics -global_routing
}

source [file join [file dirname [info script]] post_route_report.tcl]
