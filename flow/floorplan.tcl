# Register files on the north edge, and the collector, compare array and read-return stages by region

source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(MACRO_CHANNEL)

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Side of the master on which its signal pins lie, unturned
proc native_pin_side {master} {
  set left 0
  set right 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] != "SIGNAL"} {
      continue
    }
    if {[[$mterm getBBox] xMax] < [$master getWidth] / 2} {
      incr left
    } else {
      incr right
    }
  }
  if {$left > 0 && $right > 0} {
    error "[$master getName] has pins on both sides"
  }
  expr {$left > 0 ? "west" : "east"}
}

proc find_macro {prefix master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name under $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

# Register files west to east, with the side that their pins face.
# Mirrored pairs share one channel, the others face the logic they serve.
set register_files {
  u_raw0 fakeregfile_64x64 east
  u_raw1 fakeregfile_64x64 west
  u_index fakeregfile_32x46 east
  u_stage0 fakeregfile_64x64 east
  u_stage1 fakeregfile_64x64 west
  u_meta fakeregfile_128x64 east
}

# Gap to the west of each macro: a shared channel between facing pin sides,
# bare halos back to back, and the free width split among gaps that face logic
set macros {}
set gaps {}
set previous_side west
set fixed_width 0.0
set open_gaps 0
foreach {prefix master_name side} $register_files {
  set inst [find_macro $prefix $master_name]
  lappend macros [list $inst $side]
  if {[llength $gaps] == 0} {
    set gap 0.0
  } elseif {$previous_side == "east" && $side == "west"} {
    set gap [expr {2 * $halo + 2 * $channel}]
  } elseif {$previous_side == "west" && $side == "east"} {
    set gap [expr {2 * $halo}]
  } else {
    set gap open
    incr open_gaps
  }
  lappend gaps $gap
  if {$gap != "open"} {
    set fixed_width [expr {$fixed_width + $gap}]
  }
  set fixed_width [expr {$fixed_width + double([[$inst getMaster] getWidth]) / $dbu}]
  set previous_side $side
}
if {$previous_side == "east"} {
  incr open_gaps
}
set open_width [expr {($core_x1 - $core_x0 - $fixed_width) / $open_gaps}]
if {$open_width < 2 * $halo + $channel} {
  error "core too narrow for the register files: [format %.2f $open_width] um a gap"
}

# Macros stand on M4 tracks, so that their pins lie on them, and on the site grid
set track_pitch [[[$block getTech] findLayer M4] getPitch]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set x $core_x0
set macro_bottom $core_y1
foreach macro $macros gap $gaps {
  lassign $macro inst side
  set master [$inst getMaster]
  if {$gap == "open"} {
    set gap $open_width
  }
  set x [expr {$x + $gap}]
  set orientation [expr {$side == [native_pin_side $master] ? "R0" : "MY"}]
  set y_dbu [expr {([to_dbu $core_y1] - [$master getHeight]) / $track_pitch * $track_pitch}]
  set x_dbu [expr {[$core xMin] + ([to_dbu $x] - [$core xMin]) / $site_width * $site_width}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x_dbu) / $dbu}] \
    [expr {double($y_dbu) / $dbu}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set macro_bottom [expr {min($macro_bottom, double($y_dbu) / $dbu)}]
  set x [expr {$x + double([$master getWidth]) / $dbu}]

  # M1 to M4 closed over the macro but for the strip of its pins
  set box [$inst getBBox]
  set pin_strip [to_dbu 0.2]
  if {$side == "west"} {
    set blocked [list [expr {[$box xMin] + $pin_strip}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set blocked [list [$box xMin] [$box yMin] [expr {[$box xMax] - $pin_strip}] [$box yMax]]
  }
  set blocked [lmap value $blocked {expr {double($value) / $dbu}}]
  foreach layer {M1 M2 M3 M4} {
    create_obstruction -region $blocked -layer $layer -inst [$inst getName] -except_pg
  }
}

proc make_region {name insts box} {
  if {[llength $insts] == 0} {
    error "region $name has no cells"
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in %.2f %.2f %.2f %.2f um" $name [llength $insts] {*}$box]
}

# Logic that serves only a set of cells: gates whose every load is in the set,
# taken backwards from the set until no more join
proc add_fanin_cones {cells} {
  set members {}
  foreach inst $cells {
    dict set members $inst 1
  }
  set frontier $cells
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] == "NULL"} {
          continue
        }
        set driver [$input getNet]
        set source NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
          }
        }
        if {$source == "NULL" || [dict exists $members $source] || [is_register $source]
            || [[$source getMaster] isBlock]} {
          continue
        }
        set private 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set private 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set private 0
            }
          }
        }
        if {$private} {
          dict set members $source 1
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  dict keys $members
}

# Compare array: palette encoder registers with the logic that feeds only
# them, as one region above the pixel pins, at a density that leaves room for
# its wires. The collector has a region of its own beside it, because in one
# region with the array it took half the cells and crowded the other units into
# the strip under the macros.
set array_patterns {u_palette_encoder.*}
set array_density 0.55
set array_registers {}
foreach inst [$block getInsts] {
  foreach pattern $array_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend array_registers $inst
      break
    }
  }
}
set array_cells [add_fanin_cones $array_registers]
set array_area 0.0
foreach inst $array_cells {
  set master [$inst getMaster]
  set array_area [expr {$array_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set array_width [expr {min(sqrt(2.0 * $array_area / $array_density), 0.8 * ($core_x1 - $core_x0))}]
set array_height [expr {$array_area / $array_density / $array_width}]

# Read-return stages in narrow strips along their edges, beside the bus pins
# and well within 20 um of the edge. The placer keeps other cells out of a
# region, so each strip is only as wide as its cells need. Hold repair puts its
# buffers for the input stage into that stage's strip, about three a bit, since
# the input delay counts from the mean clock arrival. The input strip is sized
# for them at a quarter of the registers' density.
set stage_density 0.5
set input_stage_density 0.25
set first_stage {}
set second_stage {}
set pin_low $core_y1
set pin_high $core_y0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match rr_* $name]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_low [expr {min($pin_low, double([$pin_box yMin]) / $dbu)}]
  set pin_high [expr {max($pin_high, double([$pin_box yMax]) / $dbu)}]
  if {[string match rr_in_* $name]} {
    lappend first_stage {*}[registers_after [$bterm getNet]]
  } else {
    set register [register_before [$bterm getNet]]
    if {$register != "NULL"} {
      lappend second_stage $register
    }
  }
}
set first_stage [lsort -unique $first_stage]
set second_stage [lsort -unique $second_stage]
set stage_area 0.0
foreach inst $first_stage {
  set master [$inst getMaster]
  set stage_area [expr {$stage_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set strip_height [expr {$pin_high - $pin_low}]
set input_width [expr {max(2.0, $stage_area / $input_stage_density / $strip_height)}]
set output_width [expr {max(2.0, $stage_area / $stage_density / $strip_height)}]
make_region return_first $first_stage [list $core_x0 $pin_low [expr {$core_x0 + $input_width}] $pin_high]
make_region return_second $second_stage [list [expr {$core_x1 - $output_width}] $pin_low $core_x1 $pin_high]

# Collector west of the compare array: its registers and the logic that feeds
# only them, in a region from the south edge up to the channel below the
# macros, as wide as the collector needs at its density. The region holds the
# collector together in global placement only, and the placement stage removes
# it afterwards. A density above the placement's lets the array move 8 um east
# rather than 12 (runs/collector_placement).
set collector_density 0.65
set collector_registers {}
foreach inst [$block getInsts] {
  if {[string match u_collector.* [$inst getName]]} {
    lappend collector_registers $inst
  }
}
set collector_cells [add_fanin_cones $collector_registers]
set collector_area 0.0
foreach inst $collector_cells {
  set master [$inst getMaster]
  set collector_area [expr {$collector_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set middle [expr {($core_x0 + $core_x1) / 2}]
set collector_top $core_y1
foreach macro $macros {
  set box [[lindex $macro 0] getBBox]
  if {[$box xMin] < $middle * $dbu} {
    set collector_top [expr {min($collector_top, double([$box yMin]) / $dbu - $halo - $channel)}]
  }
}
set collector_x0 [expr {$core_x0 + $input_width}]
set collector_x1 [expr {$collector_x0 + $collector_area / $collector_density / ($collector_top - $core_y0)}]
make_region collector $collector_cells [list $collector_x0 $core_y0 $collector_x1 $collector_top]

# Compare array beside it, centred unless the collector needs the room
set array_x0 [expr {max($middle - $array_width / 2, $collector_x1)}]
if {$array_x0 + $array_width > $core_x1 - $output_width} {
  error "no room for the compare array beside the collector"
}
make_region compare_array $array_cells [list $array_x0 $core_y0 \
  [expr {$array_x0 + $array_width}] [expr {$core_y0 + $array_height}]]
