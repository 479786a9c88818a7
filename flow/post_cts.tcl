source [file join [file dirname [info script]] clock.tcl]

# Register file gates at their macro pins
# Each gate starts on the net that feeds the leaf buffer nearest to its pin, and the leveling
# below then moves it like every other gate.
global register_file_gates
set block [ord::get_db_block]
set gates_held [lmap held $register_file_gates {lindex $held 0}]
set leaves [clock_leaves]
foreach held $register_file_gates {
  lassign $held gate inst pin old_net
  lassign [lrange [[$inst findITerm $pin] getAvgXY] 1 2] x y
  lassign [nearest_leaf $leaves $x $y] driver parent
  [[$inst findITerm $pin] getNet] setSigType CLOCK
  [$gate findITerm CLK] connect $parent
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "Clock tree: [$inst getName]/$pin on [$gate getName], fed from [$parent getName]"
}
detailed_placement
estimate_parasitics -placement

# Register group gates drive their subtrees' buffers themselves
# The tree builder puts one buffer right behind each gate, since the gate comes from synthesis at
# the smallest size. That buffer's input net is a trunk net between two cells side by side, whose
# pins the router joins below M6. The buffer is taken out, its loads go to the gate, and the gate
# is then sized for them.
set collapsed 0
set lowered 0
set group_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [lsearch $gates_held $inst] < 0} {
    lappend group_gates $inst
  }
}
foreach inst $group_gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set below [[output_iterm $buffer] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  incr collapsed

  # The subtree is a buffer shorter, so the gate moves one level down, onto the nearest buffer's
  # output among those that its own clock net drives.
  set clock_pin [$inst findITerm CLK]
  lassign [lrange [$clock_pin getAvgXY] 1 2] gate_x gate_y
  set best NULL
  foreach iterm [[$clock_pin getNet] getITerms] {
    set child [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$child getMaster] getName]]} {
      continue
    }
    lassign [lrange [[output_iterm $child] getAvgXY] 1 2] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best [[output_iterm $child] getNet]
      set best_distance $distance
    }
  }
  if {$best != "NULL"} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr lowered
  }
}
puts "Clock tree: $collapsed buffers behind register group gates taken out, $lowered gates moved one level down"
estimate_parasitics -placement

# Clock gates sized for their loads, ahead of the leveling and the timing repairs
for {set pass 0} {$pass < 4} {incr pass} {
  set resized [size_clock_drivers 25 1]
  puts "Clock tree: $resized clock gates sized up"
  if {$resized == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Register file gates at the level of the leaf buffers
# Each held gate moves to the net above its nearest leaf buffer whose arrival, plus the delay
# through the gate, comes closest to that of the leaf. The tree builder balances the register
# groups' gates and the subtrees behind them with the rest of the tree, and moving those gates as
# well spread the registers' arrivals over 102 ps, against 48 ps as the builder left them.
set leaves [clock_leaves]
set gates [lmap held $register_file_gates {lindex $held 0}]
foreach inst $gates {
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set gate_delay [expr {[pin_arrival [gated_sink $inst]] - [pin_arrival $clock_pin]}]
  lassign [nearest_leaf $leaves {*}[lrange [$clock_pin getAvgXY] 1 2]] driver parent
  set target [pin_arrival [output_iterm $driver]]

  # The gate stays on its own net unless a net on the leaf's path comes closer. A gate that leaves
  # a net unloads it, and the registers below that net then come out early.
  set best $old_net
  set best_error [expr {abs([pin_arrival [net_driver_iterm $old_net]] + $gate_delay - $target)}]
  for {set net $parent} {$net != "NULL" && [net_driver_iterm $net] != "NULL"} {set net [driver_input_net $net]} {
    set error [expr {abs([pin_arrival [net_driver_iterm $net]] + $gate_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best != $old_net} {
    $clock_pin disconnect
    $clock_pin connect $best
    remove_idle_clock_buffers $old_net
  }
  puts [format "Clock tree: %s on %s, %.1f ps from its leaf" [$inst getName] [$best getName] $best_error]
}

global_connect
detailed_placement
for {set pass 0} {$pass < 3} {incr pass} {
  set moved [clear_tree_cells_of_straps]
  puts "Clock tree: $moved tree cells moved off the M6 straps"
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement

# Clock slew
# The aim keeps 15 ps of the 50 ps limit in hand for routed wires, which come out slower than the
# estimate.
for {set pass 0} {$pass < 6} {incr pass} {
  set resized [size_clock_drivers 35 0 25]
  puts "Clock tree: $resized clock drivers sized up"
  if {$resized == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Trunk layers and spacing
apply_trunk_rules

# Port budgets count from the built tree, so the constraints are read again with the tree in
# place before setup and hold repair
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast

# Setup, then hold
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
puts "Clock tree: [face_clock_gates_to_loads] clock gates mirrored to face their loads"
puts "Clock tree: [clear_tree_cells_of_straps] tree cells moved off the M6 straps after repair"
puts "Clock tree: [clear_trunk_pins_of_m5_straps] tree cells slid clear of the M5 straps after repair"
puts "Clock tree: [keep_trunk_pins_apart 2.0] tree cells moved away from other pins of their trunk nets"
check_placement -verbose

# Tree and timing after repair
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_tns
report_wns
report_worst_slack -min
