# Timing reports of the routed block for chip integration, one mode at one corner a session

set mode $::env(REPORT_MODE)
set grade $::env(REPORT_GRADE)
set corner $::env(REPORT_CORNER)
set report $::env(REPORT_FILE)

# Routed block with this corner's libraries, parasitics and hand-off constraints
foreach liberty $::env(REPORT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(REPORT_DATABASE)
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)

# Setup leads at the slow corner and hold at the fast one
if {$corner eq "ff"} {
  set checks {min max}
} else {
  set checks {max min}
}
set check_name {max setup min hold}

# Puts what a report command prints into the report file
proc write_report {channel args} {
  with_output_to_variable text $args
  puts $channel $text
}

set channel [open $report w]
puts $channel "Timing of fbc at $grade in mode $mode at corner $corner, routed block with extracted parasitics"
puts $channel "Constraints [file tail $::env(REPORT_SDC)], parasitics [file tail $::env(REPORT_SPEF)], times in ps"

# Summary
puts $channel "\nSummary\n"
puts $channel [format "%-6s %12s %12s %10s" check "worst slack" TNS violating]
set summary {}
foreach side $checks {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  puts $channel [format "%-6s %12.2f %12.2f %10d" [dict get $check_name $side] $worst $total $violating]
  lappend summary [format "%-7s %-6s %-6s %-6s %10.2f %12.2f %10d" $grade $mode $corner [dict get $check_name $side] \
    $worst $total $violating]
}
set summary_channel [open $::env(REPORT_SUMMARY) w]
puts $summary_channel [join $summary \n]
close $summary_channel

# Worst paths, with the clock network of launch and capture
foreach side $checks {
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack]
  puts $channel "\nWorst 20 [dict get $check_name $side] paths\n"
  if {[llength $ends] == 0} {
    puts $channel "No paths."
    continue
  }
  set last [lindex $ends [expr {min(20, [llength $ends]) - 1}]]
  set bound [sta::time_sta_ui [$last slack]]
  write_report $channel report_checks -path_delay $side -group_path_count 20 -sort_by_slack \
    -slack_max [expr {$bound + 0.005}] -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 2
}

# Unconstrained endpoints
# Only the endpoints below are left untimed on purpose, each for the reason given with it. Any
# other fails the hand-off.
set explained [list {m_axi_bid\[*\]} "read by no logic, since every write uses one ID"]
if {$mode eq "shift"} {
  lappend explained m_axi_bready \
    "driven by core_rst_n alone while test_mode bypasses the reset synchronizer, and that path is cut to the outputs"
  lappend explained {u_apb_regs.u_core_released_sync.first_stage*/D} \
    "driven by core_rst_n alone while test_mode bypasses the reset synchronizer, bounded by set_max_delay with no hold check"
  lappend explained {*.u_cell/SE} \
    "a clock gate's test enable, held at 1 for the whole shift, whose check the shift constraints disable"
  lappend explained {*.u_cell_twin[0-9]*/SE} \
    "the test enable of a clock gate's twin, held at 1 for the whole shift like the gate's own"
}
with_output_to_variable listing {check_setup -unconstrained_endpoints -verbose}
set unexplained {}
set names {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Warning* $name]} {
    lappend names $name
  }
}
puts $channel "\nUnconstrained endpoints: [llength $names]\n"
foreach name $names {
  set reason "not explained"
  foreach {pattern text} $explained {
    if {[string match $pattern $name]} {
      set reason $text
    }
  }
  if {$reason eq "not explained"} {
    lappend unexplained $name
  }
  puts $channel "$name: $reason"
}

# Slew, capacitance and fanout against their limits
puts $channel "\nWorst pins against their limits\n"
puts $channel [format "Pins over a limit: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
write_report $channel report_check_types -max_slew -max_capacitance -max_fanout -max_count 10 -digits 2

# Skew and insertion of each clock
puts $channel "\nClock skew and insertion\n"
puts $channel "Latencies carry the grade's derates, early on the minimum and late on the maximum. The setup"
puts $channel "and hold skew also hold the clock uncertainty and the reconvergence credit."
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {setup hold} {
    write_report $channel report_clock_skew -$side -clocks $name -digits 2
  }
  write_report $channel report_clock_latency -clocks $name -digits 2
}
close $channel

if {[llength $unexplained]} {
  error "[llength $unexplained] unconstrained endpoints in mode $mode: [lrange $unexplained 0 4]"
}
