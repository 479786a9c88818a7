# Clock trunk routed ahead of the signal nets
# Routed together with the rest, the trunk loses the track above a pin to a signal net and steps
# aside below M6 to reach the next free one. So the trunk nets are routed alone first, and then held
# as fixed shapes, with their double spacing kept as blockages, while the router takes the rest.

source [file join [file dirname [info script]] clock.tcl]

set ::trunk_check [file normalize [file join [file dirname [info script]] .. scripts check_trunk.py]]

proc route_trunk_first {route_args rounds} {
  global held_trunk
  set block [ord::get_db_block]
  set trunk [clock_trunk_nets]
  set trunk_names {}
  foreach net $trunk {
    dict set trunk_names [$net getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    lappend others $net
  }

  # Trunk alone, and the tree cells at its pieces below M6 moved before it is routed again.
  # A run along M5 or M3 passes tracks of the layer above that lie across the row, so its cell
  # moves to another row, and a run along M2 or M4 moves its cell along the row. A cell whose own
  # output wire runs over the pin is mirrored instead. A cell found again is tried the other ways
  # in turn and then moved two rows or more, and the best round is kept.
  set best_count -1
  set attempts {}
  set visited {}
  for {set round 0} {1} {incr round} {
    route_trunk_alone $others $route_args
    set findings [trunk_findings]
    puts "Clock trunk: [llength $findings] pieces below M6 after routing the trunk alone, round $round"
    foreach finding $findings {
      puts "  [lindex $finding 0] on [lindex $finding 1] at ([lindex $finding 2], [lindex $finding 3])"
    }
    if {$best_count < 0 || [llength $findings] < $best_count} {
      set best_count [llength $findings]
      set best_places [placement_snapshot]
    }
    if {[llength $findings] == 0 || $round == $rounds} {
      break
    }
    set forced {}
    set mirrored {}
    foreach finding $findings {
      lassign $finding name layer x y
      set iterm [nearest_tree_pin [$block findNet $name] $x $y]
      if {$iterm == "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set along [expr {$layer in {M3 M5} ? "row" : "site"}]
      set across [expr {$along == "row" ? "site" : "row"}]
      set kinds [list $along mirror $across]
      if {[$iterm isInputSignal] && [faces_away_from_loads $inst]} {
        set kinds [list mirror $along $across]
      }
      set attempt [expr {[dict exists $attempts [$inst getName]] ? [dict get $attempts [$inst getName]] : 0}]
      dict set attempts [$inst getName] [expr {$attempt + 1}]
      set box [$inst getBBox]
      dict lappend visited [$inst getName] [list [$box xMin] [$box yMin]]
      set kind [expr {$attempt < 3 ? [lindex $kinds $attempt] : "far"}]
      if {$kind == "mirror"} {
        dict set mirrored [$inst getName] $inst
      } else {
        dict set forced [$inst getName] [list $kind [dict get $visited [$inst getName]]]
      }
    }
    clear_trunk_wires $trunk
    global_route -start_incremental
    dict for {name inst} $mirrored {
      mirror_cell $inst
    }
    puts "Clock tree: [dict size $mirrored] tree cells mirrored and [keep_trunk_pins_apart 2.0 $forced] moved at trunk pieces below M6"
    global_connect
    global_route -end_incremental
  }
  if {[llength $findings] > $best_count} {
    clear_trunk_wires $trunk
    global_route -start_incremental
    restore_placement $best_places
    global_route -end_incremental
    route_trunk_alone $others $route_args
    puts "Clock trunk: [llength [trunk_findings]] pieces below M6 with the placement of the best round"
  }

  # Trunk wires as fixed shapes, and the extra spacing of the trunk rule on M6 and M7 as blockages
  set held_trunk {}
  set blockages {}
  foreach net $trunk {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      error "trunk net [$net getName] has no wire after its own routing"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via == "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] > 1} {
              lappend blockages [hold_blockage $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
          continue
        }
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        lappend blockages [hold_blockage $block $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    $wire detach
    $net setSpecial
    lappend held_trunk [list $net $wire $swire]
  }
  set held_trunk [list $held_trunk $blockages]
  puts "Clock trunk: [llength $trunk] nets routed first and held while the rest is routed"
}

# Room around a held shape that other nets keep clear of: the trunk rule's second spacing on M6
# and M7, and below them one more spacing, since the router does not apply the end-of-line rules
# of the pads to fixed shapes.
proc hold_blockage {block layer x0 y0 x1 y1} {
  set extra [$layer getSpacing]
  odb::dbObstruction_create $block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
    [expr {$x1 + $extra}] [expr {$y1 + $extra}]
}

# Pieces of the trunk below M6 that the project's trunk check finds, as net, layer and place
proc trunk_findings {} {
  set def [file join $::env(RESULTS_DIR) 5_2_trunk.def]
  write_def $def
  set lefs [list $::env(TECH_LEF) {*}$::env(TRUNK_CHECK_LEFS)]
  catch {exec python3 $::trunk_check $def {*}$lefs --clocks core_clk,apb_clk --show 100000} output
  file delete $def
  if {![regexp -line {^check-trunk: (PASS|FAIL)} $output]} {
    error "the trunk check gave no verdict: [string range $output end-400 end]"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set findings {}
  foreach {line name layer x y} [regexp -all -line -inline \
      {^FAIL: (\S+): .*? (M[0-9]) (?:from|at) \(([0-9.]+), ([0-9.]+)\)} $output] {
    lappend findings [list $name $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  if {[llength $findings] == 0 && [regexp -line {^check-trunk: FAIL} $output]} {
    error "the trunk check failed without a finding that could be read: [string range $output end-400 end]"
  }
  return $findings
}

proc route_trunk_alone {others route_args} {
  foreach net $others {
    $net setSpecial
  }
  detailed_route {*}$route_args
  foreach net $others {
    $net clearSpecial
  }
}

proc clear_trunk_wires {trunk} {
  foreach net $trunk {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list $inst {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc restore_placement {places} {
  foreach place $places {
    lassign $place inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}

# Pin of a tree cell on the net that lies nearest a point
proc nearest_tree_pin {net x y} {
  set best NULL
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_centre $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

# The held trunk back to ordinary routed nets
proc release_trunk {} {
  global held_trunk
  lassign $held_trunk nets blockages
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach held $nets {
    lassign $held net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  puts "Clock trunk: [llength $nets] held nets released"
}

# Trunk nets kept as they are while the router mends other nets. The nets are marked special,
# which the router leaves alone and extraction still reads. Blockages for their spacing would
# overlap their own wires here, so the router's check after the release counts what the repairs
# left beside them.
proc hold_trunk_in_place {} {
  global trunk_in_place
  set trunk [clock_trunk_nets]
  foreach net $trunk {
    $net setSpecial
  }
  set trunk_in_place $trunk
  puts "Clock trunk: [llength $trunk] nets held in place"
}

proc release_trunk_in_place {} {
  global trunk_in_place
  foreach net $trunk_in_place {
    $net clearSpecial
  }
}
