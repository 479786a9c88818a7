# Clock tree queries and rules shared by the tree, repair and routing stages

source [file join [file dirname [info script]] query.tcl]
source $::env(PNR_HOOKS)

# Clock cells whose input belongs to the tree: buffers, inverters, delay cells and clock gates
proc is_tree_input {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]
    && [[$iterm getMTerm] getName] in {A CLK}}
}

# Trunk nets: every net from the clock ports down that drives a tree cell
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach port {core_clk apb_clk} {
    lappend frontier [port_net $port]
  }
  set trunk {}
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_input $iterm]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend children [$output getNet]
          }
        }
      }
    }
    if {[llength $children] > 0} {
      lappend trunk $net
      lappend frontier {*}$children
    }
  }
  return $trunk
}

# Trunk nets on M6 and M7 at twice the spacing. Below M6 a trunk net keeps only the via stacks
# at the pins that it drives. The kit allows no wire of twice the width on M6 and M7 (their
# width tables go from 0.032 to 0.16 um), and the router tapers such wires back to the least
# width and drops the spacing with it, so the rule widens the spacing alone.
proc apply_trunk_rules {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] == "NULL"} {
    create_ndr -name clock_trunk -spacing {M6:M7 *2}
  }
  set trunk [clock_trunk_nets]
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  keep_nets_on_layers M6-M7 [lmap net $trunk {$net getName}]
  puts "Clock trunk: [llength $trunk] nets on M6 and M7 at double spacing"
  return $trunk
}

# Leaf nets of the ungated core clock tree: the buffer that drives each and the net before it.
# A net that feeds clock gates alone is no leaf. Its buffer sits beside the gates and runs a
# whole gate subtree ahead of the registers, so taken as the target it sends the gates to the root.
proc clock_leaves {} {
  set leaves {}
  set frontier [list [port_net core_clk]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set buffers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master_name]} {
        lappend buffers [$iterm getInst]
      } elseif {![regexp {^ICG} $master_name]} {
        incr sinks
      }
    }
    foreach buffer $buffers {
      lappend frontier [[output_iterm $buffer] getNet]
    }
    if {$sinks > 0 && [llength $buffers] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
          lappend leaves [list $driver [[input_iterm $driver] getNet] {*}[lrange [$iterm getAvgXY] 1 2]]
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "the core clock tree has no leaf buffer"
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best {}
  foreach leaf $leaves {
    lassign $leaf driver parent leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[llength $best] == 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# Removes a tree buffer that no longer drives anything, and any above it left the same way
proc remove_idle_clock_buffers {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver == "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set above [[input_iterm $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Latest arrival at a pin, for balancing moved clock loads
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_property [get_pins $name] arrival_max_rise
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net at the input of a net's driver, or NULL at a port or a driver that is no buffer
proc driver_input_net {net} {
  set driver [net_driver_iterm $net]
  if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  [input_iterm [$driver getInst]] getNet
}

# Clock port that a clock net comes from, through buffers and gates, or nothing
proc clock_port_of {net} {
  while {$net != "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver_iterm $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A register clock pin behind a clock gate, through the buffers of its subtree
proc gated_sink {gate} {
  set net [[$gate findITerm GCLK] getNet]
  while {$net != "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[output_iterm [$iterm getInst]] getNet]
      } else {
        return $iterm
      }
    }
    set net $next
  }
  error "clock gate [$gate getName] drives no register"
}

# Vertical spans of the long supply straps on a horizontal layer, in database units
proc strap_bands {layer_name} {
  set block [ord::get_db_block]
  set least_length [expr {10 * [$block getDbUnitsPerMicron]}]
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
          continue
        }
        if {[$box xMax] - [$box xMin] >= $least_length} {
          lappend bands [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  lsort -unique $bands
}

proc overlaps {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 1
    }
  }
  return 0
}

# A cell placed with the lower left corner of its outline at x and y. The location that the
# database takes is the origin of the cell before it is turned, which for a mirrored cell lies at
# another corner.
proc place_cell {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
}

# Whether a cell of the given width and height at x and y stays inside its group's region. The
# compare array's and the collector's cells belong to regions, and the legalizer's placement check
# fails on a cell that a tree step has moved out of its own.
proc inside_own_region {inst x y width height} {
  set group [$inst getGroup]
  if {$group == "NULL" || [$group getRegion] == "NULL"} {
    return 1
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $y >= [$box yMin] && $x + $width <= [$box xMax] && $y + $height <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Orientation of a cell in a row of the given orientation, mirrored as before
proc orient_in_row {inst row_orient} {
  if {[$inst getOrient] in {MY R180}} {
    return [dict get {R0 MY MX R180} $row_orient]
  }
  return $row_orient
}

# Orientation of the row that starts at height y and spans x0 to x1, or nothing
proc row_orient {rows x0 x1 y} {
  foreach row $rows {
    lassign $row row_x0 row_y row_x1 orient
    if {$row_y == $y && $row_x0 <= $x0 && $x1 <= $row_x1} {
      return $orient
    }
  }
  return ""
}

# Tree cells away from the M6 straps
# A tree cell under an M6 strap cannot take its trunk net's via stack straight up from its pin,
# so the router steps aside on M5. Such cells move to the nearest rows beside the strap pair and
# stay fixed while the legalizer places the cells that they displace.
proc clear_tree_cells_of_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.4 * $dbu)}]
  set bands [strap_bands M6]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]
  }]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Spans that fixed cells, such as taps, hold in each row
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set cells {}
  foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set moved {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band low high
      if {[$box yMax] <= $low - $margin || [$box yMin] >= $high + $margin} {
        continue
      }
      set below [expr {$low - $margin - ([$box yMax] - [$box yMin])}]
      set below [expr {$row_origin + int(floor(double($below - $row_origin) / $row_height)) * $row_height}]
      set above [expr {$high + $margin}]
      set above [expr {$row_origin + int(ceil(double($above - $row_origin) / $row_height)) * $row_height}]
      set choices [lsort -integer -index 0 [list \
        [list [expr {abs($below - [$box yMin])}] $below] [list [expr {abs($above - [$box yMin])}] $above]]]
      set width [expr {[$box xMax] - [$box xMin]}]
      set spot {}
      foreach choice $choices {
        set y [lindex $choice 1]
        for {set step 0} {$step <= 20 && [llength $spot] == 0} {incr step} {
          foreach x [list [expr {[$box xMin] + $step * $site_width}] [expr {[$box xMin] - $step * $site_width}]] {
            set orient [row_orient $rows $x [expr {$x + $width}] $y]
            if {($orient != "" && ![dict exists $taken $y]
                || $orient != "" && ![overlaps [dict get $taken $y] $x [expr {$x + $width}]])
                && [inside_own_region $inst $x $y $width [expr {[$box yMax] - [$box yMin]}]]} {
              set spot [list $x $y $orient]
              break
            }
          }
        }
        if {[llength $spot] > 0} {
          break
        }
      }
      if {[llength $spot] > 0} {
        lassign $spot x y orient
        place_cell $inst $x $y [orient_in_row $inst $orient]
        $inst setPlacementStatus PLACED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend moved $inst
      }
      break
    }
  }
  if {[llength $moved] == 0} {
    return 0
  }
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  if {[catch {detailed_placement} message]} {
    puts "Clock tree: legalizing with the moved tree cells fixed failed ($message), so they move too"
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  return [llength $moved]
}

# Every net of the clock trees, trunk and leaf, behind gates too
proc clock_tree_nets {} {
  set frontier {}
  foreach port {core_clk apb_clk} {
    lappend frontier [port_net $port]
  }
  set nets {}
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_input $iterm]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Clock drivers one size up wherever the slew at their loads passes the aim. The tree builder
# overshoots its own aim on some leaf nets, and the moved gates load the trunk after it has sized
# it. Clock gates come from synthesis at the smallest size, which cannot drive the buffer below
# them within the aim, and go up through the kit's gate sizes in the same way, to an aim of their
# own: a gate's output net is a trunk net, and its via stacks to M6 and back made one 26 ps slower
# once routed than on the placement estimate.
proc size_clock_drivers {aim {gates_only 0} {gate_aim ""} {split_gates 0}} {
  if {$gate_aim == ""} {
    set gate_aim $aim
  }
  set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}
  set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
  set resized 0
  foreach net [clock_tree_nets] {
    set driver [net_driver_iterm $net]
    if {$driver == "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set index [lsearch $gate_sizes $master_name]
      if {$worst > $gate_aim && $index >= 0 && $index < [llength $gate_sizes] - 1} {
        replace_cell [$inst getName] [lindex $gate_sizes [expr {$index + 1}]]
        incr resized
      } elseif {$split_gates && $worst > $aim && $index == [llength $gate_sizes] - 1
                && [llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} {
        incr resized [split_clock_net $net]
      }
      continue
    }
    if {$gates_only} {
      continue
    }
    set index [lsearch $sizes $master_name]
    if {$worst > $aim && $index >= 0 && $index < [llength $sizes] - 1} {
      replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
      incr resized
    } elseif {$worst > $aim && $index == [llength $sizes] - 1
              && [llength [[[input_iterm $inst] getNet] getBTerms]] == 0} {
      incr resized [split_clock_net $net]
    }
  }
  return $resized
}

# A driver already at the largest size gets a twin on the same input nets, which takes the half
# of the loads that lies furthest along the net's longer side. Both stay at the same level of the
# tree, so the branches below keep their depth. A clock gate's twin takes the gate's enable and
# test enable as well, so it gates exactly the same cycles. The root buffer is never split, since
# a twin would double the load on the clock pin's own net.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [[net_driver_iterm $net] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    puts "Clock tree: [$net getName] has one load, so it is not split"
    return 0
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  lassign [lrange [[output_iterm $driver] getAvgXY] 1 2] driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  set low_sum 0.0
  foreach load $low {
    set low_sum [expr {$low_sum + [lindex $load $axis]}]
  }
  set high_sum 0.0
  foreach load $high {
    set high_sum [expr {$high_sum + [lindex $load $axis]}]
  }
  set low_mean [expr {$low_sum / [llength $low]}]
  set high_mean [expr {$high_sum / [llength $high]}]
  set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]

  set count 1
  while {[$block findInst "[$driver getName]_twin$count"] != "NULL"} {
    incr count
  }
  set name "[$driver getName]_twin$count"
  set twin_net [odb::dbNet_create $block "[$net getName]_twin$count"]
  $twin_net setSigType CLOCK
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [output_iterm $twin] connect $twin_net
  set x 0
  set y 0
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  $twin setLocation [expr {round(double($x) / [llength $far])}] [expr {round(double($y) / [llength $far])}]
  $twin setPlacementStatus PLACED
  puts "Clock tree: [$net getName] split, [llength $far] of [llength $loads] loads on $name"
  return 1
}

# Tree cells with their trunk pins clear of the M5 straps
# The M5 straps run upright, so a trunk pin under a strap pair cannot take V4 straight up and the
# router steps along M4 to the next free M5 track. Such a cell slides along its row, by the fewest
# sites that clear every trunk pin of it, and stays fixed while the legalizer places the rest.
proc clear_trunk_pins_of_m5_straps {} {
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
        if {![$box isVia] && [[$box getTechLayer] getName] == "M5"
            && [$box yMax] - [$box yMin] >= 10 * $dbu} {
          lappend bands [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]
  }]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set trunk [clock_trunk_nets]
  set moved {}
  set cells {}
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict lappend cells [$inst getName] $iterm
      }
    }
  }
  dict for {name iterms} $cells {
    set inst [[lindex $iterms 0] getInst]
    set box [$inst getBBox]
    set offsets [lmap iterm $iterms {
      set pin [$iterm getBBox]
      list [expr {[$pin xMin] - [$box xMin]}] [expr {[$pin xMax] - [$box xMin]}]
    }]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [$box yMin]
    set clear_at {}
    for {set step 0} {$step <= 40 && [llength $clear_at] == 0} {incr step} {
      foreach x [list [expr {[$box xMin] + $step * $site_width}] [expr {[$box xMin] - $step * $site_width}]] {
        set clear 1
        foreach offset $offsets {
          lassign $offset low high
          foreach band $bands {
            lassign $band band_x0 band_x1 band_y0 band_y1
            if {$y < $band_y1 && $band_y0 < [$box yMax] && $x + $low < $band_x1 && $band_x0 < $x + $high} {
              set clear 0
            }
          }
        }
        if {!$clear} {
          continue
        }
        if {$step == 0} {
          set clear_at none
          break
        }
        set orient [row_orient $rows $x [expr {$x + $width}] $y]
        if {$orient != "" && (![dict exists $taken $y] || ![overlaps [dict get $taken $y] $x [expr {$x + $width}]])
            && [inside_own_region $inst $x $y $width [expr {[$box yMax] - [$box yMin]}]]} {
          set clear_at $x
          break
        }
      }
    }
    if {[llength $clear_at] == 0 || $clear_at == "none"} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $clear_at - [$box xMin]}] $origin_y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $clear_at [expr {$clear_at + $width}]]
    lappend moved $inst
  }
  if {[llength $moved] == 0} {
    return 0
  }
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  if {[catch {detailed_placement} message]} {
    puts "Clock tree: legalizing with the slid tree cells fixed failed ($message), so they move too"
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  return [llength $moved]
}

# Latest arrival and slew at each register clock pin of the core clock, by the buffer that
# drives it
proc clock_sink_groups {} {
  set groups {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [is_tree_input $iterm]} {
      continue
    }
    set driver [net_driver_iterm [$iterm getNet]]
    if {$driver == "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

proc sink_span {pins} {
  set low 1e9
  set high -1e9
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  list $low $high $slew
}

# Vt of the tree buffers set by the arrival at their registers
# The trunk drivers that are sized, made SLVT or split on global routes are changed after the
# tree builder has balanced the tree, so their subtrees arrive early. The delay is taken where the
# early subtrees leave the trunk: the leaf buffer of the earliest registers goes one Vt slower, or
# the buffer above it where the leaf can go no further, and the latest a Vt faster in the same way,
# as long as the whole subtree stays inside the spread and its clock slew stays under the aim.
# Clock gates count as buffers of the chain, since a gate that drives its registers directly has
# no buffer of its own to swap. A Vt swap keeps the cell's footprint and pins, so the routing stays
# valid.
proc balance_clock_leaves {slew_aim} {
  set block [ord::get_db_block]
  set slower {SL L L R R R}
  set faster {R L L SL SL SL}
  set groups [clock_sink_groups]

  # Buffers above each leaf, up to the first one that is no buffer or is fed from a port
  set ancestors {}
  set below {}
  dict for {name pins} $groups {
    set chain {}
    set inst [$block findInst $name]
    while {$inst != "NULL" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set input_net [[$inst findITerm CLK] getNet]
      } else {
        set input_net [[input_iterm $inst] getNet]
      }
      if {[llength [$input_net getBTerms]] > 0} {
        break
      }
      lappend chain [$inst getName]
      dict lappend below [$inst getName] $name
      set driver [net_driver_iterm $input_net]
      set inst [expr {$driver == "NULL" ? "NULL" : [$driver getInst]}]
    }
    dict set ancestors $name $chain
  }
  set spans {}
  dict for {name pins} $groups {
    dict set spans $name [sink_span $pins]
  }

  set stuck {}
  set swaps 0
  set start ""
  for {set step 0} {$step < 1000} {incr step} {
    set low 1e9
    set high -1e9
    set earliest ""
    set latest ""
    dict for {name span} $spans {
      lassign $span group_low group_high
      if {$group_low < $low} {
        set low $group_low
        set earliest $name
      }
      if {$group_high > $high} {
        set high $group_high
        set latest $name
      }
    }
    if {$start == ""} {
      set start [expr {$high - $low}]
    }
    set moved 0
    foreach {leaf side} [list $earliest early $latest late] {
      foreach name [dict get $ancestors $leaf] {
        if {[dict exists $stuck $name,$side]} {
          continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^((?:BUF|ICG)[^_]*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
          dict set stuck $name,$side 1
          continue
        }
        set next [dict get [expr {$side == "early" ? $slower : $faster}] $vt]
        if {$next == $vt} {
          dict set stuck $name,$side 1
          continue
        }
        replace_cell $name ${base}_ASAP7_75t_$next
        set new_spans {}
        set new_low 1e9
        set new_high -1e9
        set new_slew 0.0
        foreach group [dict get $below $name] {
          set span [sink_span [dict get $groups $group]]
          dict set new_spans $group $span
          set new_low [expr {min($new_low, [lindex $span 0])}]
          set new_high [expr {max($new_high, [lindex $span 1])}]
          set new_slew [expr {max($new_slew, [lindex $span 2])}]
        }
        foreach iterm [[[output_iterm $inst] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set new_slew [expr {max($new_slew, [get_property $pin slew_max])}]
          }
        }
        if {$new_slew > $slew_aim || ($side == "early" && $new_high > $high) || ($side == "late" && $new_low < $low)} {
          replace_cell $name $master
          dict set stuck $name,$side 1
          continue
        }
        set spans [dict merge $spans $new_spans]
        incr swaps
        set moved 1
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  puts [format "Clock tree: %d tree buffers swapped in Vt, register clock spread %.1f to %.1f ps" \
    $swaps $start [expr {$high - $low}]]
  return $swaps
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pins of one trunk net kept apart
# The router joins two pins of a trunk net that lie within a few tracks of each other on M2 or
# M3, below the trunk layers, since their routing guides overlap there. Such a cell moves to the
# nearest spot where every pin of its trunk nets stands at least the given distance from the other
# pins of those nets, clear of the M6 straps and with its trunk pins clear of the M5 straps.
# Cells named in forced move in any case, to another row, along their own row or two rows away
# or more as given, and to none of the places listed with them.
proc keep_trunk_pins_apart {least {forced {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set least [expr {round($least * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]
  }]
  set m6_margin [expr {round(0.4 * $dbu)}]
  set m6_bands [strap_bands M6]
  set m5_margin [expr {round(0.1 * $dbu)}]
  set m5_bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] == "M5" && [$box yMax] - [$box yMin] >= 10 * $dbu} {
          lappend m5_bands [list [expr {[$box xMin] - $m5_margin}] [expr {[$box xMax] + $m5_margin}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  # The other tree cells stay put while the legalizer runs, so a spot must clear them too
  set tree_spans {}
  foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set tree_spans [$inst getName] [list [$box yMin] [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {name span} $tree_spans {
    lassign $span y x0 x1
    dict lappend taken $y [list $x0 $x1]
  }

  # Pin centres of each trunk net
  set trunk [clock_trunk_nets]
  set trunk_names {}
  foreach net $trunk {
    dict set trunk_names [$net getName] 1
  }
  set moved {}
  foreach net $trunk {
    set iterms [lmap iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set iterm
    }]
    foreach iterm $iterms {
      if {![$iterm isInputSignal] || [dict exists $moved [[$iterm getInst] getName]]} {
        continue
      }
      lassign [pin_centre $iterm] x y
      set move ""
      set avoid {}
      if {[dict exists $forced [[$iterm getInst] getName]]} {
        lassign [dict get $forced [[$iterm getInst] getName]] move avoid
      }
      set close [expr {$move != ""}]
      foreach other $iterms {
        if {[$other getInst] == [$iterm getInst]} {
          continue
        }
        lassign [pin_centre $other] other_x other_y
        if {abs($other_x - $x) < $least && abs($other_y - $y) < $least} {
          set close 1
          break
        }
      }
      if {!$close} {
        continue
      }

      # Every other pin of the cell's trunk nets, and the cell's own trunk pins relative to it
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set others {}
      set own {}
      foreach cell_iterm [$inst getITerms] {
        set cell_net [$cell_iterm getNet]
        if {$cell_net == "NULL" || ![dict exists $trunk_names [$cell_net getName]]} {
          continue
        }
        lassign [pin_centre $cell_iterm] pin_x pin_y
        set pin_box [$cell_iterm getBBox]
        lappend own [list [expr {$pin_x - [$box xMin]}] [expr {$pin_y - [$box yMin]}] \
          [expr {[$pin_box xMin] - [$box xMin]}] [expr {[$pin_box xMax] - [$box xMin]}]]
        foreach other [$cell_net getITerms] {
          if {[$other getInst] != $inst && ![[[$other getInst] getMaster] isBlock]} {
            lappend others [pin_centre $other]
          }
        }
      }

      # Nearest spot first
      set spots {}
      set row_steps {0 1 -1 2 -2 3 -3 4 -4}
      if {$move != ""} {
        lappend row_steps 5 -5 6 -6 7 -7 8 -8
      }
      foreach row_step $row_steps {
        for {set step -80} {$step <= 80} {incr step} {
          lappend spots [list [expr {abs($step) * $site_width + abs($row_step) * $row_height}] $step $row_step]
        }
      }
      set found {}
      foreach spot [lsort -integer -index 0 $spots] {
        lassign $spot cost step row_step
        if {$move == "row" && $row_step == 0 || $move == "site" && ($row_step != 0 || $step == 0)
            || $move == "far" && abs($row_step) < 2} {
          continue
        }
        set spot_x [expr {[$box xMin] + $step * $site_width}]
        set spot_y [expr {[$box yMin] + $row_step * $row_height}]
        if {[list $spot_x $spot_y] in $avoid} {
          continue
        }
        set orient [row_orient $rows $spot_x [expr {$spot_x + $width}] $spot_y]
        set row_taken {}
        if {[dict exists $taken $spot_y]} {
          set own_span [list [$box xMin] [$box xMax]]
          foreach span [dict get $taken $spot_y] {
            if {$spot_y != [$box yMin] || $span != $own_span} {
              lappend row_taken $span
            }
          }
        }
        if {$orient == "" || [overlaps $row_taken $spot_x [expr {$spot_x + $width}]]
            || ![inside_own_region $inst $spot_x $spot_y $width [expr {[$box yMax] - [$box yMin]}]]} {
          continue
        }
        set ok 1
        foreach band $m6_bands {
          lassign $band low high
          if {$spot_y < $high + $m6_margin && $spot_y + [$box yMax] - [$box yMin] > $low - $m6_margin} {
            set ok 0
          }
        }
        foreach pin $own {
          lassign $pin offset_x offset_y low high
          set pin_x [expr {$spot_x + $offset_x}]
          set pin_y [expr {$spot_y + $offset_y}]
          foreach band $m5_bands {
            lassign $band band_x0 band_x1 band_y0 band_y1
            if {$spot_y < $band_y1 && $band_y0 < $spot_y + [$box yMax] - [$box yMin]
                && $spot_x + $low < $band_x1 && $band_x0 < $spot_x + $high} {
              set ok 0
            }
          }
          foreach other $others {
            lassign $other other_x other_y
            if {abs($other_x - $pin_x) < $least && abs($other_y - $pin_y) < $least} {
              set ok 0
            }
          }
        }
        if {$ok} {
          set found [list $spot_x $spot_y $orient]
          break
        }
      }
      if {[llength $found] == 0} {
        puts "Clock tree: no spot found for [$inst getName] away from the other pins of its trunk nets"
        continue
      }
      lassign $found spot_x spot_y orient
      place_cell $inst $spot_x $spot_y [orient_in_row $inst $orient]
      $inst setPlacementStatus FIRM
      dict lappend taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
      dict set moved [$inst getName] $inst
    }
  }
  if {[dict size $moved] == 0} {
    return 0
  }

  # The other tree cells stay where they are, so that the legalizer moves only data cells
  set held {}
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  if {[catch {detailed_placement} message]} {
    puts "Clock tree: legalizing with the moved tree cells fixed failed ($message), so they move too"
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    dict for {name inst} $moved {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name inst} $moved {
    $inst setPlacementStatus PLACED
  }
  return [dict size $moved]
}

# Clock gates turned to face their loads
# A clock gate's output pin lies beside its clock pin, so when its loads lie past the clock pin
# the output's M6 wire runs over the clock pin and takes the track that the clock pin's via stack
# needs. Such a cell is mirrored, which keeps its footprint and rails.
proc face_clock_gates_to_loads {} {
  set flipped 0
  foreach net [clock_trunk_nets] {
    set driver [net_driver_iterm $net]
    if {$driver == "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[faces_away_from_loads [$driver getInst]]} {
      mirror_cell [$driver getInst]
      incr flipped
    }
  }
  return $flipped
}

# Whether a cell's output pin lies on the other side of its centre from the mean of its loads
proc faces_away_from_loads {inst} {
  set output [output_iterm $inst]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    return 0
  }
  set sum 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [lindex [pin_centre $iterm] 0]}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  expr {([lindex [pin_centre $output] 0] - $centre) * ($sum / $count - $centre) < 0}
}

proc mirror_cell {inst} {
  set box [$inst getBBox]
  place_cell $inst [$box xMin] [$box yMin] [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
}
