# ECO round on the routed block for the timing and router violations that the flow left

source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Both corners, setup at the slow one and hold at the fast one
define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(ECO_FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# What the flow left
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_for_timing {*}$extract_args

# Leaf buffers balanced again on extracted wires
balance_clock_leaves 47
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set router_faults [router_violations]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and load violations, %d router violations before" \
  $setup_slack $hold_slack $limit_faults $router_faults]

set setup_margin $::env(SETUP_SLACK_MARGIN)
if {$setup_slack < $setup_margin || $hold_slack < 0 || $limit_faults > 0 || $router_faults > 0} {
  # Repair on extracted wires, with the trunk rules kept on any net the repair adds
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M6-M7
  apply_trunk_rules

  # The trunk keeps its routing while the repairs are routed
  hold_trunk_in_place
  if {[repair_routed $extract_args $setup_margin 2 $::env(HOLD_BUFFER_PERCENT) {}] > 0} {
    puts "ECO: router violations remain"
  }
  release_trunk_in_place
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_for_timing {*}$extract_args
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set router_faults [router_violations]
  puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and load violations, %d router violations after" \
    $setup_slack $hold_slack $limit_faults $router_faults]
}

# Trunk pieces below M6 that routing left, mended by routing their nets again alone
set trunk_left [mend_trunk_pieces [list -droute_end_iter 64 -verbose 0] 3 1]
if {$trunk_left > 0} {
  puts "ECO: $trunk_left trunk pieces below M6 remain"
}
extract_for_timing {*}$extract_args
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and load violations, %d router violations, %d trunk pieces at the end" \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] [router_violations] $trunk_left]

write_db $::env(ECO_OUTPUT)
