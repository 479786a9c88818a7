source [file join [file dirname [info script]] clock.tcl]

# Power recovered on global routes, on paths with slack beyond the sign-off aim: smaller drives
# and higher Vt. The ECO round aims at the same figure.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental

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
# A clock gate already at its largest size that is over the buffers' aim gets a twin, since nothing
# after this stage mends a trunk net's slew. In the first layout of release 3.0.1 the packer's
# constants gate drove ten leaf buffers at 61 ps here and reached 54.7 ps at SS once routed.
# The placement estimate takes the trunk nets' Steiner length, and the routed trunk nets, on M6
# and M7 around the straps, come out half as long again, so a trunk driver sized on the placement
# is over the 50 ps limit at SS once routed. On global routes the estimate came within a few ps
# of the routed slew on the longest trunk nets and above it on the rest, so the aim here keeps
# 5 ps of the limit in hand.
estimate_parasitics -global_routing
for {set pass 0} {$pass < 5} {incr pass} {
  global_route -start_incremental
  set resized [size_clock_drivers 45 0 35 1]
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

# Tree cells placed again around the final drivers
# Sizing and splitting move tree cells, so they are cleared of the straps and of each other again
# before the trunk is routed.
global_route -start_incremental
puts "Clock tree: [face_clock_gates_to_loads] clock gates mirrored to face their loads"
puts "Clock tree: [clear_tree_cells_of_straps] tree cells moved off the M6 straps on global routes"
puts "Clock tree: [clear_trunk_pins_of_m5_straps] tree cells slid clear of the M5 straps on global routes"
puts "Clock tree: [keep_trunk_pins_apart 2.0] tree cells moved away from other pins of their trunk nets"
global_connect
global_route -end_incremental

# Balance with the final drivers
estimate_parasitics -global_routing
balance_clock_leaves 45
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast

source [file join [file dirname [info script]] post_route_report.tcl]
