# Where the power of the signed-off layout goes at TT on the workload

foreach name {POWER_LIBERTY POWER_DATABASE POWER_SPEF POWER_ACTIVITY POWER_REPORT POWER_LIMITS POWER_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power-split: FAIL, $name is not given"
    exit 1
  }
}
foreach file [list $::env(POWER_DATABASE) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_REPORT) \
                $::env(POWER_LIMITS) {*}$::env(POWER_LIBERTY)] {
  if {![file exists $file]} {
    puts "power-split: FAIL, no file $file"
    exit 1
  }
}
package require json

# Libraries
# The register files' read arc is made combinational in a copy. As a clocked output the read
# data would take no activity from the workload, and its nets would draw no switching power.
# The power tables stay as the kit has them.
suppress_message STA 1212
file mkdir $::env(POWER_WORK)
foreach liberty $::env(POWER_LIBERTY) {
  if {[string match fakeregfile_* [file tail $liberty]]} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set copy [file join $::env(POWER_WORK) [file tail $liberty]]
    set channel [open $copy w]
    puts -nonewline $channel [string map {"timing_type : rising_edge;" "timing_type : combinational;"} $text]
    close $channel
    read_liberty $copy
  } else {
    read_liberty $liberty
  }
}
read_db $::env(POWER_DATABASE)
read_spef $::env(POWER_SPEF)

# Drivers and loads of the functional mode
# No clock is defined. With one, the timer may give a clock pin the clock's own rate, so a gated
# branch would count as free running. Every pin takes the workload's activity instead.
set_cmd_units -capacitance fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output"]

# Workload activity, which keeps its table in the namespace so
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Clock tree: buffers, inverters and gates entered on their clock input, from the clock ports down.
# Clock gates are walked through but counted as a group of their own.
set block [ord::get_db_block]
set tree_level {}
set tree_role {}
foreach port {core_clk apb_clk} {
  set frontier [list [list [[$block findBTerm $port] getNet] 1]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier end] net level
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} $master]
          || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      dict set tree_level [$inst getName] $level
      set sinks 0
      set macro_sinks 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_master [[$load getInst] getMaster]
          if {[$load_master isBlock]} {
            incr macro_sinks
          } elseif {![regexp {^(BUF|INV|HB|ICG)} [$load_master getName]]} {
            incr sinks
          }
        }
        lappend frontier [list [$output getNet] [expr {$level + 1}]]
      }
      if {$level == 1} {
        set role root
      } elseif {$macro_sinks > 0} {
        set role "register file leaf"
      } elseif {$sinks > 0} {
        set role leaf
      } else {
        set role trunk
      }
      dict set tree_role [$inst getName] $role
    }
  }
}

# Tables of count, area and internal, switching, leakage and total power in mW
proc add {table key area power} {
  upvar #0 $table rows
  if {![info exists rows($key)]} {
    set rows($key) {0 0.0 0.0 0.0 0.0 0.0}
  }
  lassign $rows($key) count sum internal switching leakage total
  lassign $power p_internal p_switching p_leakage p_total
  set rows($key) [list [expr {$count + 1}] [expr {$sum + $area}] [expr {$internal + $p_internal * 1e3}] \
    [expr {$switching + $p_switching * 1e3}] [expr {$leakage + $p_leakage * 1e3}] [expr {$total + $p_total * 1e3}]]
}

proc print_table {title table {order {}}} {
  upvar #0 $table rows
  puts ""
  puts $title
  puts [format "  %-26s %7s %10s %10s %10s %10s %10s" "" cells "area um2" internal switching leakage total]
  if {![llength $order]} {
    set order [lsort -dictionary [array names rows]]
  }
  foreach key $order {
    if {![info exists rows($key)]} {
      continue
    }
    lassign $rows($key) count area internal switching leakage total
    puts [format "  %-26s %7d %10.1f %10.3f %10.3f %10.4f %10.3f" $key $count $area $internal $switching $leakage $total]
  }
}

# Power of every instance
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set registers {}
set macros {}
set clock_gates {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set cell [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set power [sta::instance_power $inst $scene]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    add groups physical $area $power
    continue
  }
  add all total $area $power
  if {[$master isBlock]} {
    add groups "register files" $area $power
    lappend macros $inst
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavor]} {
    puts "power-split: FAIL, no threshold voltage in the name of $cell"
    exit 1
  }
  set vt [dict get {SL SLVT L LVT R RVT} $flavor]
  set drive ?
  regexp {x(p?[0-9]+(p[0-9]+)?)f?_ASAP7} $cell -> drive
  if {[string match ICG* $cell]} {
    add groups "clock gates" $area $power
    add gates [string map {\\ {}} $name] $area $power
    lappend clock_gates $inst
  } elseif {[dict exists $tree_role $name]} {
    set role [dict get $tree_role $name]
    add groups "clock $role" $area $power
    add tree_by_level "level [dict get $tree_level $name] $role" $area $power
    add tree_by_vt $vt $area $power
    add tree_by_drive x$drive $area $power
  } else {
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
      add groups registers $area $power
      add registers_by_vt $vt $area $power
      lappend registers $inst
    } else {
      add groups combinational $area $power
    }
    add data_by_vt $vt $area $power
    add data_by_drive x$drive $area $power
  }
}

# Figures of sign-off
set channel [open $::env(POWER_REPORT)]
set report [json::json2dict [read $channel]]
close $channel
set signoff_mw [dict get $report figures power_mw]

# Fixed power that sign-off adds for each register file, from the limits
set channel [open $::env(POWER_LIMITS)]
set section ""
set macro_mw {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $channel
set allowance 0.0
foreach inst $macros {
  set master [get_property $inst ref_name]
  if {[dict exists $macro_mw $master]} {
    set allowance [expr {$allowance + [dict get $macro_mw $master]}]
  }
}

# Clock gates and the clock pins behind them, with the workload's rates relative to the gate's
# own clock input
proc pin_activity {inst pin_name} {
  return [get_property [get_pins -of_objects $inst -filter "lib_pin_name == $pin_name"] activity]
}

set gate_activity {}
foreach inst $clock_gates {
  set clock_rate [lindex [pin_activity $inst CLK] 0]
  set enable_duty [lindex [pin_activity $inst ENA] 1]
  set gated_rate [lindex [pin_activity $inst GCLK] 0]
  set frontier [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]]
  set sink_rates {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB)} [get_property $load_cell ref_name]]} {
        foreach output [get_pins -of_objects $load_cell -filter "direction == output"] {
          lappend frontier {*}[get_nets -of_objects $output]
        }
      } else {
        lappend sink_rates [lindex [get_property $load activity] 0]
      }
    }
  }
  set sink_rates [lsort -real $sink_rates]
  dict set gate_activity [get_full_name $inst] [list [get_property $inst ref_name] $enable_duty \
    [expr {$clock_rate > 0 ? $gated_rate / $clock_rate : 0.0}] [llength $sink_rates] \
    [expr {$clock_rate > 0 && [llength $sink_rates] ? [lindex $sink_rates 0] / $clock_rate : 0.0}] \
    [expr {$clock_rate > 0 && [llength $sink_rates] ? [lindex $sink_rates end] / $clock_rate : 0.0}]]
}

# Clock pins of registers and register files
# Every other pin of these cells is held at its duty with no transitions, so that what the cell
# still draws is what its clock costs each cycle with the data at rest. This changes the session's
# activity and comes last.
set held {}
foreach inst [concat $registers $macros] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}
        || [get_property $pin lib_pin_name] in {CLK rclk wclk}} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}

# Every duty is read before the first change. After a change the timer propagates the activity
# afresh at the next read, which over some 30,000 pins takes far longer than the whole report.
set core_rate [lindex [get_property [get_ports core_clk] activity] 0]
set macro_clocks {}
foreach inst $macros {
  foreach pin_name {rclk wclk} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == $pin_name"]
    lappend macro_clocks $inst $pin_name $pin [get_property $pin activity]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $registers {
  add clock_pins "registers" 0.0 [sta::instance_power $inst $scene]
}
foreach inst $macros {
  set power [sta::instance_power $inst $scene]
  add clock_pins "register files" 0.0 $power
  dict set macro_power [get_full_name $inst] both [lindex $power 3]
}

# Register file clock pins one at a time
# Each pass stops one of the two clock pins of every register file, and what that takes off the
# instance is the stopped pin's internal power. The running pin is set back through the same call
# as the activity file, since its rate is in that call's units and not in those of
# set_power_activity.
foreach {stopped running} {wclk rclk rclk wclk} {
  foreach {inst pin_name pin activity} $macro_clocks {
    if {$pin_name eq $stopped} {
      sta::set_power_pin_activity $pin 0 [lindex $activity 1]
    } else {
      sta::set_power_pin_activity $pin [lindex $activity 0] [lindex $activity 1]
    }
  }
  foreach inst $macros {
    dict set macro_power [get_full_name $inst] $running [lindex [sta::instance_power $inst $scene] 3]
  }
}

# Report
print_table "Groups (register clock pins counted with the registers, leaf net switching with the tree)" groups \
  {"clock root" "clock trunk" "clock leaf" "clock register file leaf" "clock gates" registers combinational \
   "register files" physical}
print_table "Total from Liberty" all
print_table "Clock pins alone, data held (internal power of the clock pins, and leakage)" clock_pins

lassign $all(total) count area internal switching leakage liberty_mw
lassign $clock_pins(registers) - - register_clock_mw
set tree_mw 0.0
foreach {key row} [array get tree_by_vt] {
  set tree_mw [expr {$tree_mw + [lindex $row 5]}]
}
puts ""
set gates_mw [expr {[info exists groups(clock\ gates)] ? [lindex $groups(clock\ gates) 5] : 0.0}]
puts [format "Clock network: %.3f mW in tree cells, %.3f mW in clock gates, %.3f mW with the registers' clock pins" \
  $tree_mw $gates_mw [expr {$tree_mw + $gates_mw + $register_clock_mw}]]

print_table "Clock gates" gates

puts ""
puts "Clock gates on the workload (rates as a share of the gate's clock input)"
puts [format "  %-44s %-20s %8s %8s %6s %16s" gate cell "enable" GCLK sinks "sink clock pins"]
foreach name [lsort -dictionary [dict keys $gate_activity]] {
  lassign [dict get $gate_activity $name] cell enable_duty gated_share sinks low high
  puts [format "  %-44s %-20s %7.2f%% %7.2f%% %6d %7.2f%% %7.2f%%" $name $cell [expr {$enable_duty * 100}] \
    [expr {$gated_share * 100}] $sinks [expr {$low * 100}] [expr {$high * 100}]]
}

puts ""
puts "Register file clock pins, data held (mW, rates as a share of core_clk's)"
puts [format "  %-26s %10s %10s %10s %10s %10s" instance rclk wclk remainder "rclk rate" "wclk rate"]
set clock_sums {0.0 0.0 0.0}
foreach inst $macros {
  set name [get_full_name $inst]
  set both [expr {[dict get $macro_power $name both] * 1e3}]
  set read_mw [expr {$both - [dict get $macro_power $name wclk] * 1e3}]
  set write_mw [expr {$both - [dict get $macro_power $name rclk] * 1e3}]
  set rest_mw [expr {$both - $read_mw - $write_mw}]
  set rates {}
  foreach {macro pin_name pin activity} $macro_clocks {
    if {$macro eq $inst} {
      dict set rates $pin_name [expr {[lindex $activity 0] / $core_rate * 100}]
    }
  }
  puts [format "  %-26s %10.3f %10.3f %10.3f %9.2f%% %9.2f%%" $name $read_mw $write_mw $rest_mw \
    [dict get $rates rclk] [dict get $rates wclk]]
  lassign $clock_sums read_sum write_sum rest_sum
  set clock_sums [list [expr {$read_sum + $read_mw}] [expr {$write_sum + $write_mw}] [expr {$rest_sum + $rest_mw}]]
}
puts [format "  %-26s %10.3f %10.3f %10.3f" total {*}$clock_sums]

print_table "Clock tree by level and role" tree_by_level
print_table "Clock tree by threshold voltage" tree_by_vt {LVT RVT SLVT}
print_table "Clock tree by drive strength" tree_by_drive
print_table "Data cells by threshold voltage" data_by_vt {LVT RVT SLVT}
print_table "Data cells by drive strength" data_by_drive
print_table "Registers by threshold voltage" registers_by_vt {LVT RVT SLVT}

# Against sign-off
set total_mw [expr {$liberty_mw + $allowance}]
set gap [expr {abs($total_mw - $signoff_mw) / $signoff_mw * 100.0}]
puts ""
puts [format "Total at TT: %.3f mW from Liberty, %.3f mW fixed for %d register files, %.3f mW in all" \
  $liberty_mw $allowance [llength $macros] $total_mw]
if {$gap <= 1.0} {
  puts [format "power-split: PASS, %.3f mW against sign-off's %.3f mW (%.2f%%)" $total_mw $signoff_mw $gap]
  exit 0
}
puts [format "power-split: FAIL, %.3f mW against sign-off's %.3f mW (%.2f%%, over 1%%)" $total_mw $signoff_mw $gap]
exit 1
