# ECO 1 on release 1.2's routed database: the coding restriction's cones copied in, dead gates
# swept, new flops clocked and stitched, changed nets routed and every touched path repaired

source [file join $::env(FLOW_DIR) clock.tcl]
source [file join $::env(FLOW_DIR) trunk_route.tcl]
source $::env(ECO_HOOKS)
set platform $::env(PLATFORM_DIR)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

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
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)
puts "ECO: [llength $eco_cells] cone cells and [llength $eco_registers] new registers to add, $eco_cone_count cells in the patched cones"

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "master $name is not in the libraries"
  }
  return $master
}

proc must_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "instance $name is not in the routed database"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Start cells, their places and status
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Logic cells that already drive nothing, which the sweep leaves alone
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst] || [regexp {^(ICG|TAP|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set idle_before [dict create]
foreach inst [$block getInsts] {
  if {[is_logic_cell $inst] && [drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
  }
}
puts "ECO: [dict size $idle_before] logic cells of the release drive nothing and are kept as they are"

# Fill out, so that the new cells find free sites
set fill_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(FILLER|DECAP)}]]
remove_fillers
puts "ECO: $fill_before fill cells removed"

# Start cells stay where they are through placement and repair. They are held before the router
# session opens, since its first call otherwise legalizes a few clock buffers of the release anew.
foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}

# The router follows the edits from here
set_routing_layers -signal M2-M7 -clock M6-M7
apply_trunk_rules
hold_trunk_in_place
route_edits

# Nets of the cones
set new_nets [dict create]
proc new_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    set block [ord::get_db_block]
    if {[$block findNet $name] != "NULL"} {
      error "net $name already exists"
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  dict get $new_nets $name
}

# The net that a cone input names: a register's or macro's output pin, or an input port behind
# its port buffer
proc reference_net {kind name pin} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      return [new_net $name]
    }
    pin {
      set inst [must_find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm == "NULL"} {
        error "$name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [new_net "eco1_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [port_net $name]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          return [[output_iterm $buffer] getNet]
        }
      }
      error "input $name has no buffer of its own to take the new loads"
    }
  }
  error "unknown cone input kind $kind"
}

# Cone cells
set added {}
set cell_pins [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [master_of $master_name] $name]
  lappend added $inst
  foreach pin $pins {
    lassign $pin pin_name kind ref ref_pin
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL"} {
      error "$master_name has no pin $pin_name"
    }
    $iterm connect [reference_net $kind $ref $ref_pin]
  }
}

# New registers, as scan flops
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name clock pins peers
  # Bus brackets in instance names are escaped in the database, as the netlist gave them
  set inst [odb::dbInst_create $block [master_of $master_name] [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
  lappend new_registers [list $inst $clock $peers]
  foreach pin $pins {
    lassign $pin pin_name kind ref ref_pin
    [$inst findITerm $pin_name] connect [reference_net $kind $ref $ref_pin]
  }
}

# Changed compare points move to their new cones: a register's data pin, or the input of an
# output port's buffer
set moved_sinks 0
foreach sink $eco_sinks {
  lassign $sink kind name pin ref_kind ref ref_pin
  set net [reference_net $ref_kind $ref $ref_pin]
  if {$kind == "register"} {
    set iterm [[must_find_inst $name] findITerm $pin]
  } else {
    set driver [net_driver_iterm [port_net $name]]
    set buffer [$driver getInst]
    if {![string match output* [$buffer getName]] || ![is_repeater $buffer]} {
      error "output $name is driven by [$buffer getName], not by its port buffer"
    }
    set iterm [input_iterm $buffer]
  }
  $iterm disconnect
  $iterm connect $net
  incr moved_sinks
}
puts "ECO: $moved_sinks compare points moved to their new cones"

# Gates that the new cones leave dead, a level at a time
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![dict exists $idle_before [$inst getName]]
        && [is_logic_cell $inst] && [drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net != "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "ECO: [llength $removed] dead gates removed"

# Places: each new cell at the mean of the pins that it connects to, the new ones among them
# found by relaxation from the cone's own centre
set positions [dict create]
set neighbours [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach inst $added {
  set fixed {}
  set free {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst == $inst} {
        continue
      }
      if {[dict exists $start_places [$other_inst getName]]} {
        lassign [inst_centre $other_inst] x y
        lappend fixed [list $x $y]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      } else {
        lappend free [$other_inst getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend fixed [list $x $y]
      }
    }
  }
  dict set neighbours [$inst getName] [list $fixed $free]
}
set centre [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
foreach inst $added {
  dict set positions [$inst getName] $centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    lassign [dict get $neighbours [$inst getName]] fixed free
    set points $fixed
    foreach name $free {
      if {[dict exists $positions $name]} {
        lappend points [dict get $positions $name]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clocks: each new flop hangs on the leaf net of the nearest register of the release that shares
# its clock net in the patched synthesis, so it sits below the same clock gate
set leaf_reach [ord::microns_to_dbu 20]
set clock_report {}
foreach entry $new_registers {
  lassign $entry inst clock peers
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  foreach peer $peers {
    set peer_inst [$block findInst $peer]
    if {$peer_inst == "NULL"} {
      continue
    }
    lassign [inst_centre $peer_inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $peer_inst
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no register of the release shares the clock of [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_driver [net_driver_iterm $leaf]
  if {$best_distance > $leaf_reach} {
    error "the nearest leaf for [$inst getName] is [ord::dbu_to_microns $best_distance] um away"
  }
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend clock_report [format "%s on %s (driver %s), beside %s at %.1f um" [$inst getName] [$leaf getName] \
    [[$leaf_driver getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Scan: the new flops of each clock join a chain of that clock ahead of its last register, since
# a chain may not end on a register that takes data from the other clock
# Registers of a chain in order, from its scan input through scan inputs and the repeaters on
# the way, as the scan check traces them
proc next_in_chain {net index} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == "scan_out\[$index\]"} {
        lappend found [list out $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend frontier [[output_iterm $inst] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain $index: [$net getName] leads to [llength $found] scan inputs or outputs"
  }
  lindex $found 0
}

proc chain_of_port {index} {
  set net [port_net "scan_in\[$index\]"]
  set registers {}
  while {1} {
    lassign [next_in_chain $net $index] kind object
    if {$kind == "out"} {
      return $registers
    }
    lappend registers $object
    if {[llength $registers] > 100000} {
      error "scan chain $index loops"
    }
    set net [[$object findITerm QN] getNet]
  }
}

set chains {}
for {set index 0} {$index < 16} {incr index} {
  lappend chains [chain_of_port $index]
}
# The core flops go into the core chain whose last register lies nearest to them, which keeps the
# new scan nets short. Adding them keeps the core chains within the balance of the scan rules.
set core_x 0
set core_y 0
set core_flops [lmap entry $new_registers {expr {[lindex $entry 1] == "core_clk" ? [lindex $entry 0] : [continue]}}]
foreach flop $core_flops {
  lassign [inst_centre $flop] x y
  set core_x [expr {$core_x + $x / [llength $core_flops]}]
  set core_y [expr {$core_y + $y / [llength $core_flops]}]
}
set core_chain ""
set core_distance 0
for {set index 0} {$index < 15} {incr index} {
  lassign [inst_centre [lindex $chains $index end]] x y
  set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
  if {$core_chain == "" || $distance < $core_distance} {
    set core_chain $index
    set core_distance $distance
  }
}
puts [format "ECO: core chain %d ends %.1f um from the new core flops" $core_chain [ord::dbu_to_microns $core_distance]]
foreach {clock chain_index} [list apb_clk 15 core_clk $core_chain] {
  set flops [lmap entry $new_registers {expr {[lindex $entry 1] == $clock ? [lindex $entry 0] : [continue]}}]
  if {[llength $flops] == 0} {
    continue
  }
  set chain [lindex $chains $chain_index]
  set last [lindex $chain end]
  set before [lindex $chain end-1]
  # The last register's scan input net now feeds the first new flop, and the last new flop feeds
  # the last register
  set last_si [$last findITerm SI]
  set net [$last_si getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [new_net "eco1_scan_[string map {. _ [ _ ] _ $ _} [$flop getName]]"]
      [$flop findITerm QN] connect $net
    }
  }
  $last_si disconnect
  $last_si connect $net
  puts "ECO: [llength $flops] new flops of $clock in chain $chain_index ahead of [$last getName]"
  set chain [linsert $chain end-1 {*}$flops]
  lset chains $chain_index $chain
}
# Once the edits are made, the repairs may not size or remove a start cell
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set channel [open $::env(ECO_CHAINS) w]
puts $channel "chain order register"
for {set index 0} {$index < 16} {incr index} {
  set order 0
  foreach inst [lindex $chains $index] {
    puts $channel "$index $order [string map {\\ {}} [$inst getName]]"
    incr order
  }
}
close $channel

# Place the new cells and route the changed nets, globally first
set global [route_edits]
puts "ECO: at global route $global"
foreach name {added removed} {
  set channel [open [file join $report_dir cells_$name.txt] w]
  foreach entry [set $name] {
    if {$name == "added"} {
      puts $channel "[$entry getName] [[$entry getMaster] getName]"
    } else {
      puts $channel $entry
    }
  }
  close $channel
}
set channel [open [file join $report_dir registers_added.txt] w]
foreach entry $new_registers {
  puts $channel [string map {\\ {}} [[lindex $entry 0] getName]]
}
close $channel
set channel [open [file join $report_dir clocks.txt] w]
puts $channel [join $clock_report \n]
close $channel
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > [file join $report_dir global_setup.txt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $report_dir global_hold.txt]
puts [format "ECO: at global route setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) == "global"} {
  write_db $::env(ECO_OUTPUT).global.odb
  exit 0
}

# Detailed routing of the changed nets
set routed [route_edits -detailed -extract_args $extract_args]
puts "ECO: detailed route $routed"

# Repair of every failing path on extracted wires, in rounds. Start cells are held: the repairs
# size only new cells, add buffers, move no cell and leave the clock tree alone, and the new
# buffers are legalized around the start and routed as edits.
set setup_margin $::env(SETUP_SLACK_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "ECO: repair round %d from setup %.1f ps, hold %.1f ps, %d slew and load violations" \
    $round $setup_slack $hold_slack $limit_faults]
  if {$round > 1 && $setup_slack >= $setup_margin && $hold_slack >= 0 && $limit_faults == 0} {
    break
  }
  # Slew is aimed well under the limit, as in the flow, since the data slew target is tighter
  if {$round == 1 || $limit_faults > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN)
  }
  if {$setup_slack < $setup_margin} {
    repair_edits_setup $setup_margin
  }
  if {[sta::worst_slack -min] < 0} {
    repair_edits_hold 2 $::env(HOLD_BUFFER_PERCENT)
  }
  detailed_placement
  set routed [route_edits -detailed -extract_args $extract_args]
  puts "ECO: repair round $round routed $routed"
}
release_trunk_in_place

# Start cells back to their own status
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    lassign [dict get $start_places [$inst getName]] x y orient status
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
extract_for_timing {*}$extract_args
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] x y
    lassign [$inst getLocation] nx ny
    if {$x != $nx || $y != $ny} {
      incr moved
    }
  }
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set router_faults [router_violations]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and load violations, %d router violations, %d start cells moved after" \
  $setup_slack $hold_slack $limit_faults $router_faults $moved]

write_db $::env(ECO_OUTPUT)
