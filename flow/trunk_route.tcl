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

  # Trunk alone, and then rounds that mend its pieces below M6. A round moves the tree cell at
  # each piece: a run along M5 or M3 passes tracks of the layer above that lie across the row, so
  # its cell moves to another row, and a run along M2 or M4 moves its cell along the row. A cell
  # whose own output wire runs over the pin is mirrored instead. A cell found again is tried the
  # other ways in turn and then moved two rows or more. Only the nets at the pieces are routed
  # again: the failing nets, the trunk nets that hold the layer above within reach of a piece
  # (the track that the straight via stack needs), and the trunk nets of every tree cell that
  # moved. The trunk nets without a piece keep their wires.
  set attempts {}
  set visited {}
  route_trunk_alone $others $route_args
  set findings [trunk_findings]
  puts "Clock trunk: [llength $findings] pieces below M6 after routing the trunk alone, round 0"
  foreach finding $findings {
    puts "  [lindex $finding 0] on [lindex $finding 1] at ([lindex $finding 2], [lindex $finding 3])"
  }
  for {set round 1} {$round <= $rounds && [llength $findings] > 0} {incr round} {
    trial_begin
    set forced {}
    set mirrored {}
    set again {}
    foreach finding $findings {
      lassign $finding name layer x y
      dict set again $name 1
      foreach above [trunk_nets_above $trunk $name $layer $x $y] {
        dict set again $above 1
      }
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
    set before [tree_cell_places $trunk]
    global_route -start_incremental
    # A mirror that puts a trunk pin under an M5 strap pair is taken back, and the cell slides along
    # its row instead, since the strap would stop the straight via stack just as well.
    set bands [m5_strap_bands]
    dict for {name inst} $mirrored {
      mirror_cell $inst
      if {[trunk_pin_under_bands $inst $trunk_names $bands]} {
        mirror_cell $inst
        dict unset mirrored $name
        dict set forced $name [list site [dict get $visited $name]]
      }
    }
    set moved [keep_trunk_pins_apart 2.0 $forced]
    global_connect
    set landed {}
    dict for {name kind} $forced {
      set box [[$block findInst $name] getBBox]
      dict set landed $name [list [$box xMin] [$box yMin]]
    }
    set shifted 0
    dict for {name place} [tree_cell_places $trunk] {
      if {[dict get $before $name] != $place} {
        incr shifted
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net != "NULL" && [dict exists $trunk_names [$net getName]]} {
            dict set again [$net getName] 1
          }
        }
      }
    }
    dict for {name flag} $again {
      set wire [[$block findNet $name] getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    puts "Clock tree: [dict size $mirrored] tree cells mirrored and $moved moved at trunk pieces below M6, $shifted in all changed place"
    route_trunk_alone $others $route_args
    set found [trunk_findings]
    # A round that leaves more pieces than it found is taken back, moves and wires; its cells
    # are tried the next way in the next round.
    set keep [expr {[llength $found] <= [llength $findings]}]
    trial_end $keep
    puts "Clock trunk: [llength $found] pieces below M6 after routing [dict size $again] trunk nets again,\
      round $round [expr {$keep ? "kept" : "taken back"}]"
    if {$keep} {
      set findings $found
    } else {
      # The spots of a round taken back are not tried again
      dict for {name spot} $landed {
        dict lappend visited $name $spot
      }
    }
    foreach finding $findings {
      puts "  [lindex $finding 0] on [lindex $finding 1] at ([lindex $finding 2], [lindex $finding 3])"
    }
  }

  # What the rounds leave, one net at a time
  if {[llength $findings] > 0} {
    mend_trunk_pieces $route_args 3 0
  }

  # Trunk wires as fixed shapes, and the extra spacing of the trunk rule as blockages
  set held_trunk [hold_nets_as_shapes $trunk 2]
  puts "Clock trunk: [llength $trunk] nets routed first and held while the rest is routed"
}

# Nets held as fixed shapes, which the router neither moves nor crosses, with blockages for the
# extra spacing on the routing layers from the given level up. Returns what release_held_shapes
# takes back.
proc hold_nets_as_shapes {nets lowest} {
  set block [ord::get_db_block]
  set held {}
  set blockages {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      error "trunk net [$net getName] has no wire to hold"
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
            if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= $lowest} {
              lappend blockages [hold_blockage $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
          continue
        }
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {[$layer getRoutingLevel] >= $lowest} {
          lappend blockages [hold_blockage $block $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return [list $held $blockages]
}

proc release_held_shapes {handle} {
  lassign $handle nets blockages
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach held $nets {
    lassign $held net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  return [llength $nets]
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
  set def [file join $::env(RESULTS_DIR) trunk_check.def]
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

# The M5 supply straps, widened by 0.1 um, as the clock tree step clears trunk pins of them
proc m5_strap_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.1 * $dbu)}]
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] == "M5" && [$box yMax] - [$box yMin] >= 10 * $dbu} {
          lappend bands [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $bands
}

# Whether a pin of the cell on a trunk net lies under one of the bands
proc trunk_pin_under_bands {inst trunk_names bands} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![dict exists $trunk_names [$net getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    foreach band $bands {
      lassign $band x0 x1 y0 y1
      if {[$pin xMin] < $x1 && $x0 < [$pin xMax] && [$pin yMin] < $y1 && $y0 < [$pin yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Place and orientation of every tree cell on the trunk
proc tree_cell_places {trunk} {
  set places {}
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
      }
    }
  }
  return $places
}

# Other trunk nets with wire or via on the layer above a piece, within reach of it: the trunk's
# double spacing on M6 and one track more
proc trunk_nets_above {trunk name layer x y} {
  set reach [expr {round(0.2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set above "M[expr {[string range $layer 1 end] + 1}]"
  set found {}
  foreach net $trunk {
    if {[$net getName] != $name && [$net getWire] != "NULL" && [wire_near $net $above $x $y $reach]} {
      lappend found [$net getName]
    }
  }
  return $found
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
  puts "Clock trunk: [release_held_shapes $held_trunk] held nets released"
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

# Trunk pieces mended one failing net at a time: the net is routed again alone, with the nets that
# hold the layer above within reach of its pieces (the track that the straight via stack needs)
# taken up first. Trunk nets among them are routed again with it. On the routed block (routed 1)
# signal nets among them are routed after it, around the trunk held in place; while the trunk is
# routed alone there are none. A try that leaves no fewer pieces in all, or on the routed block a
# router violation, is taken back, and the net's next try clears a wider reach. Returns the pieces
# left.
proc mend_trunk_pieces {route_args tries routed} {
  set block [ord::get_db_block]
  set trunk [clock_trunk_nets]
  set trunk_names {}
  foreach net $trunk {
    dict set trunk_names [$net getName] 1
  }
  set findings [trunk_findings]
  set stage [expr {$routed ? "Trunk ECO" : "Clock trunk"}]
  puts "$stage: [llength $findings] pieces below M6 before mending one net at a time"
  set tried {}
  while {[llength $findings] > 0} {
    # The first failing net with tries left
    set name ""
    foreach finding $findings {
      set candidate [lindex $finding 0]
      if {![dict exists $tried $candidate] || [dict get $tried $candidate] < $tries} {
        set name $candidate
        break
      }
    }
    if {$name == ""} {
      break
    }
    set try [expr {[dict exists $tried $name] ? [dict get $tried $name] : 0}]
    dict set tried $name [expr {$try + 1}]
    set reach [expr {0.2 + 0.3 * $try}]
    set again [dict create $name 1]
    set signals {}
    foreach finding $findings {
      lassign $finding piece_net layer x y
      if {$piece_net != $name} {
        continue
      }
      foreach other [nets_above $name $layer $x $y $reach] {
        if {[dict exists $trunk_names $other]} {
          dict set again $other 1
        } else {
          dict set signals $other 1
        }
      }
    }
    trial_begin
    dict for {other flag} [dict merge $again $signals] {
      set wire [[$block findNet $other] getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    # The trunk nets first, every other net held. From the second try on, the failing net is routed
    # alone ahead of the other trunk nets, which then route around it. In the first 909 ps trial a
    # net whose sink pin lay under another trunk net's M6 wire kept its piece in three tries that
    # routed both together, since the router gave the track over the pin to the other net.
    set order [expr {$try == 0 ? [list [dict keys $again]] : [list [list $name] [dict keys [dict remove $again $name]]]}]
    foreach group $order {
      if {[llength $group] == 0} {
        continue
      }
      set held {}
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $group [$net getName]] < 0} {
          $net setSpecial
          lappend held $net
        }
      }
      detailed_route {*}$route_args
      foreach net $held {
        $net clearSpecial
      }
    }
    # Then the signal nets, the trunk held in place
    set violations 0
    if {$routed} {
      hold_trunk_in_place
      detailed_route {*}$route_args
      release_trunk_in_place
      set violations [router_violations]
    }
    set found [trunk_findings]
    set keep [expr {[llength $found] < [llength $findings] && $violations == 0}]
    trial_end $keep
    puts [format "%s: %s, try %d (reach %.1f um): %d trunk and %d signal nets routed again, %d pieces and %d router violations, %s" \
      $stage $name [expr {$try + 1}] $reach [dict size $again] [dict size $signals] [llength $found] $violations \
      [expr {$keep ? "kept" : "taken back"}]]
    if {$keep} {
      set findings $found
    }
  }
  foreach finding $findings {
    puts "  [lindex $finding 0] on [lindex $finding 1] at ([lindex $finding 2], [lindex $finding 3])"
  }
  return [llength $findings]
}

# Nets other than the named one with wire on the layer above a piece, within reach of it
proc nets_above {name layer x y reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set above "M[expr {[string range $layer 1 end] + 1}]"
  set found {}
  foreach net [$block getNets] {
    if {[$net getName] == $name || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
      continue
    }
    set box [[$net getWire] getBBox]
    if {$box == "NULL" || [$box xMin] - $reach > $x || $x > [$box xMax] + $reach
        || [$box yMin] - $reach > $y || $y > [$box yMax] + $reach} {
      continue
    }
    if {[wire_near $net $above $x $y $reach]} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Whether a net has wire on a layer within reach of a point
proc wire_near {net layer x y reach} {
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] != $layer} {
        continue
      }
      if {[$shape xMin] - $reach <= $x && $x <= [$shape xMax] + $reach
          && [$shape yMin] - $reach <= $y && $y <= [$shape yMax] + $reach} {
        return 1
      }
    }
  }
  return 0
}
