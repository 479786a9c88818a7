# Floorplan and scan targets held against a placed DEF and the flow's settings

# Targets of the plan
set target_ratio 1.6
set target_utilization 46.0
set target_die {148.176 92.610}
set target_core {1.728 1.080 146.448 91.530}
set target_halo 2.0
set target_channel 6.0
set target_chains 16
set target_balance 0.10
set target_layers {M2 M7}
set target_edge_reach 20.0
set expected_sides {u_raw0 east u_raw1 west u_index east u_stage0 east u_stage1 west u_meta east}

set passed 0
set failed 0
proc check {condition message} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
  } else {
    incr failed
    puts "FAIL: $message"
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Settings of the flow, as written in its configuration
set settings {}
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow's settings lack $name"
  }
  dict get $settings $name
}

# Layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline, as fixed at RTL freeze
set ratio [expr {$die_width / $die_height}]
check {abs($ratio / $target_ratio - 1) <= 0.01} [format "outline ratio %.3f, not %.1f within 1%%" $ratio $target_ratio]
check {abs($die_width - [lindex $target_die 0]) < 1e-3 && abs($die_height - [lindex $target_die 1]) < 1e-3} \
  [format "die %.3f x %.3f um, not %.3f x %.3f" $die_width $die_height {*}$target_die]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set core_matches 1
foreach value $core_box target $target_core {
  if {abs($value - $target) >= 1e-3} {
    set core_matches 0
  }
}
check {$core_matches} [format "core %.3f %.3f %.3f %.3f, not %s" {*}$core_box $target_core]
check {[setting DIE_AREA] == "0 0 [join $target_die]"} "DIE_AREA is [setting DIE_AREA]"
check {[setting CORE_AREA] == $target_core} "CORE_AREA is [setting CORE_AREA]"

# Utilization: synthesized and placed cells with the macros over the core, reported beside the
# starting utilization that set the outline
set master_area {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set master_area [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set synthesized_area 0.0
set file [open $::env(CHECK_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> cell] && [dict exists $master_area $cell]} {
    set synthesized_area [expr {$synthesized_area + [dict get $master_area $cell]}]
  }
}
close $file
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set placed_area [expr {$placed_area + [dict get $master_area [$master getName]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
check {$synthesized_area > 0} "no synthesized cell found in $::env(CHECK_NETLIST)"
puts [format "Utilization: synthesized %.1f%%, placed %.1f%% of the %.1f um2 core; the outline was set at %.0f%%" \
  [expr {100.0 * $synthesized_area / $core_area}] [expr {100.0 * $placed_area / $core_area}] $core_area $target_utilization]

# Routing layers
check {[setting MIN_ROUTING_LAYER] == [lindex $target_layers 0]} "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]"
check {[setting MAX_ROUTING_LAYER] == [lindex $target_layers 1]} "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"

# Keep-outs
check {[setting MACRO_ROWS_HALO_X] == $target_halo && [setting MACRO_ROWS_HALO_Y] == $target_halo} \
  "row halo around macros is not $target_halo um"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 6} "[llength $macros] macros instead of 6"
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {low_a high_a low_b high_b} {
  expr {min($high_a, $high_b) - max($low_a, $low_b) > 1e-3}
}

# Side on which a placed macro has its signal pins
proc pin_side {inst} {
  set master [$inst getMaster]
  set west 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [[$mterm getBBox] xMax] < [$master getWidth] / 2} {
      set west 1
    }
  }
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  expr {$west != $flipped ? "west" : "east"}
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    if {[overlap $row_x0 $row_x1 [expr {$x0 - $target_halo}] [expr {$x1 + $target_halo}]] &&
        [overlap $row_y0 $row_y1 [expr {$y0 - $target_halo}] [expr {$y1 + $target_halo}]]} {
      check 0 "$name: a row within the $target_halo um halo at y $row_y0"
      break
    }
  }
  check {abs($y1 - [microns [$core yMax]]) < 0.1} "$name is not flush with the north edge"

  set side [pin_side $inst]
  set expected ""
  foreach {prefix expected_side} $expected_sides {
    if {[regexp "^${prefix}\[./\]" $name]} {
      set expected $expected_side
    }
  }
  check {$side == $expected} "$name has its pins on the $side side, not $expected"

  # Channel: every row level beside the pin side holds rows over the full channel width
  if {$side == "east"} {
    set channel_x0 [expr {$x1 + $target_halo}]
  } else {
    set channel_x0 [expr {$x0 - $target_halo - $target_channel}]
  }
  set channel_x1 [expr {$channel_x0 + $target_channel}]
  set covered {}
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    if {$row_y0 >= $y0 - 1e-3 && $row_y1 <= $y1 + 1e-3} {
      dict lappend covered $row_y0 [list $row_x0 $row_x1]
    }
  }
  # Rows start on the site grid, up to a site beyond the halo
  set site 0.054
  set levels 0
  set short 0
  for {set level [expr {ceil($y0 / 0.27) * 0.27}]} {$level + 0.27 <= $y1 + 1e-3} {set level [expr {$level + 0.27}]} {
    incr levels
    set found 0
    dict for {row_y spans} $covered {
      if {abs($row_y - $level) < 1e-3} {
        foreach span $spans {
          if {[lindex $span 0] <= $channel_x0 + $site && [lindex $span 1] >= $channel_x1 - $site} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      incr short
    }
  }
  check {$levels > 0 && $short == 0} \
    "$name: $short of $levels row levels lack $target_channel um of rows beyond the halo on the $side side"
}

# Pins by edge and layer
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]
}

proc edge_of {x y} {
  global die_width die_height
  set margin 0.5
  if {$y < $margin} { return south }
  if {$y > $die_height - $margin} { return north }
  if {$x < $margin} { return west }
  if {$x > $die_width - $margin} { return east }
  return inside
}

set bad_edge {}
set bad_layer {}
set bad_span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_place $name] x y layer
  set edge [edge_of $x $y]
  set along [expr {$x / $die_width}]
  switch -glob $name {
    core_clk - apb_clk { set want_layers {M7} }
    rr_* { set want_layers {M4 M6} }
    default { set want_layers {M5} }
  }
  switch -glob $name {
    s_axis_* - core_clk - core_rst_n { set want_edge south; set span {0.2 0.8} }
    scan_* - test_mode { set want_edge south; set span corner }
    m_axi_* { set want_edge north; set span {0.2 0.8} }
    apb_* { set want_edge north; set span {0.5 1.0} }
    rr_in_* { set want_edge west; set span {} }
    rr_out_* { set want_edge east; set span {} }
    default { set want_edge unknown; set span {} }
  }
  if {$edge != $want_edge} {
    lappend bad_edge $name
  }
  if {$layer ni $want_layers} {
    lappend bad_layer $name
  }
  if {$span == "corner"} {
    if {$along > 0.2 && $along < 0.8} {
      lappend bad_span $name
    }
  } elseif {$span != "" && ($along < [lindex $span 0] || $along > [lindex $span 1])} {
    lappend bad_span $name
  }
}
check {[llength $bad_edge] == 0} "pins on the wrong edge: [lrange $bad_edge 0 9]"
check {[llength $bad_layer] == 0} "pins on the wrong layer: [lrange $bad_layer 0 9]"
check {[llength $bad_span] == 0} "pins outside their part of the edge: [lrange $bad_span 0 9]"

# Bit order: buses rise along their edge, and the read-return bits keep their height across
proc bus_positions {name width axis} {
  set positions {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend positions [lindex [pin_place "$name\[$bit\]"] [expr {$axis == "x" ? 0 : 1}]]
  }
  return $positions
}
proc rising {positions} {
  for {set index 1} {$index < [llength $positions]} {incr index} {
    if {[lindex $positions $index] <= [lindex $positions [expr {$index - 1}]]} {
      return 0
    }
  }
  return 1
}
foreach {bus width axis} {
  s_axis_tdata 128 x  s_axis_tuser 25 x  m_axi_awaddr 40 x  m_axi_wdata 128 x  m_axi_wstrb 16 x
  apb_paddr 12 x  apb_pwdata 32 x  apb_prdata 32 x  scan_in 16 x  scan_out 16 x
  rr_in_data 256 y  rr_in_tag 23 y  rr_out_data 256 y  rr_out_tag 23 y
} {
  check {[rising [bus_positions $bus $width $axis]]} "$bus is not in bit order"
}
set return_in [concat [bus_positions rr_in_data 256 y] [bus_positions rr_in_tag 23 y] [lindex [pin_place rr_in_valid] 1]]
set return_out [concat [bus_positions rr_out_data 256 y] [bus_positions rr_out_tag 23 y] [lindex [pin_place rr_out_valid] 1]]
check {[rising $return_in] && [rising $return_out]} "read-return pins are not in bit order"
set crossing 0
foreach y_in $return_in y_out $return_out {
  if {abs($y_in - $y_out) > 0.1} {
    incr crossing
  }
}
check {$crossing == 0} "$crossing read-return bits change height across the block"

# Netlist queries
proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input == "NULL"} {
      set input [first_input $gate]
    }
    set net [$input getNet]
  }
  return ""
}
# Net seen through buffers from a port, or the port's own net
proc through_buffers {net direction} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$direction == "in"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
        return $net
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      set driver [driver_of $net]
      if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
        return $net
      }
      set net [[first_input [$driver getInst]] getNet]
    }
  }
  return $net
}

# Read-return stages near their edges
set far 0
set stages 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match rr_in_* $name]} {
    set net [through_buffers [$bterm getNet] in]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        incr stages
        if {[microns [[[$iterm getInst] getBBox] xMax]] > $target_edge_reach} {
          incr far
        }
      }
    }
  } elseif {[string match rr_out_* $name]} {
    set driver [driver_of [through_buffers [$bterm getNet] out]]
    if {$driver != "NULL" && [is_register [$driver getInst]]} {
      incr stages
      if {$die_width - [microns [[[$driver getInst] getBBox] xMin]] > $target_edge_reach} {
        incr far
      }
    }
  }
}
check {$stages == 560} "$stages read-return stage registers found next to the ports, not 560"
check {$far == 0} "$far read-return stage registers stand over $target_edge_reach um from their edge"

# Scan chains
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input != "NULL" && [$scan_input getName] != "scan_en"} {
      set stitched 1
    }
  }
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFH}]]
check {$plain == 0} "$plain plain flops have no scan twin"
check {[setting SCAN_CHAINS] == $target_chains} "SCAN_CHAINS is [setting SCAN_CHAINS]"
if {!$stitched} {
  puts "note: the scan chains are not stitched yet, so they were not checked"
} elseif {![file exists $::env(CHECK_CHAINS)]} {
  check 0 "the chain list $::env(CHECK_CHAINS) is missing"
} else {
  set chains {}
  set file [open $::env(CHECK_CHAINS)]
  gets $file
  while {[gets $file line] >= 0} {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain order name]} {
      dict lappend chains $chain $name
    }
  }
  close $file
  set by_name {}
  foreach inst $scan_flops {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  check {[dict size $chains] == $target_chains} "[dict size $chains] chains, not $target_chains"
  set lengths {}
  set listed {}
  dict for {chain names} $chains {
    set want_clock [expr {$chain == $target_chains - 1 ? "apb_clk" : "core_clk"}]
    if {$chain < $target_chains - 1} {
      lappend lengths [llength $names]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set broken 0
    set mixed 0
    foreach name $names {
      if {![dict exists $by_name $name]} {
        incr broken
        continue
      }
      set inst [dict get $by_name $name]
      dict set listed $name 1
      if {[clock_port $inst] != $want_clock} {
        incr mixed
      }
      set scan_input [[$inst findITerm SI] getNet]
      if {$scan_input == "NULL" || [through_buffers $scan_input out] != $previous} {
        incr broken
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set out [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet] out]
    check {$broken == 0 && $out == $previous} "chain $chain is not connected in its listed order"
    check {$mixed == 0} "chain $chain holds $mixed registers off $want_clock"
    if {$broken > 0} {
      continue
    }

    # The last register must not capture from the other clock
    set last [dict get $by_name [lindex $names end]]
    set frontier [list [[$last findITerm D] getNet]]
    set crossing 0
    for {set depth 0} {$depth < 4} {incr depth} {
      set next {}
      foreach net $frontier {
        set driver [driver_of $net]
        if {$driver == "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[is_register $source]} {
          if {[clock_port $source] != $want_clock} {
            set crossing 1
          }
        } else {
          foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
              lappend next [$iterm getNet]
            }
          }
        }
      }
      set frontier $next
    }
    check {!$crossing} "chain $chain ends on the first stage of a synchronizer"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check {$longest - $shortest <= $target_balance * $longest} \
    "core chains range from $shortest to $longest registers, over 10% apart"
  check {[dict size $listed] == [llength $scan_flops]} \
    "[expr {[llength $scan_flops] - [dict size $listed]}] scan flops are in no chain"
}

puts "check-floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
