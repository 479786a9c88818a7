# Reference register of the port budgets, by one rule in every timer that reads these constraints
#
# The budgets count from the mean clock arrival at the registers (interface specification, Port
# timing). The helper's at_mean_arrival names the register nearest that mean, but within a
# picosecond of the mean lie hundreds of registers whose mean arrivals differ by thousandths of a
# picosecond, so two sessions that count one more or one fewer sink pick different registers,
# whose late arrivals can differ by more than a picosecond. The rule here:
#   - sinks: the clock pins of the edge-triggered registers that the clock reaches on its rising
#     edge, the register files and clock gates left out (they are no sinks of the tree);
#   - a sink's arrival is the mean of its early and late arrival of the rising edge;
#   - the mean is taken over all sinks, and a sink's distance is how far its arrival lies from it;
#   - candidates are the sinks within the window below of the nearest one's distance, and no
#     further from the mean than 0.9% of it, unless the nearest itself is;
#   - the reference is the candidate whose full pin name sorts first;
#   - each budget is then moved by the reference's distance from the mean, so that it counts from
#     the mean itself wherever the reference lies.
# Sign-off restates a budget against the mean within 1% of the mean arrival. On the first 909 ps
# layout apb_clk's 261 sinks left none nearer the mean than 0.99 ps, so within the window the rule
# named a register 1.46 ps off, against sign-off's 1.17 ps, and sign-off's sdc check failed the APB
# ports in both modes.
# On the first layout of release 3.0.1 apb_clk's sinks left none within 1.5 ps of the mean, over
# sign-off's tolerance, so the budgets take the distance into account.
# Before the clock tree is built the budgets count from the clock's edge, as the helper gives, and
# so they do in a session that keeps its clocks ideal after the tree. Sign-off's early check is
# one: it judges the delays as written, and on the placed block of release 3.0.1 the moves of
# 11 and 42 ps from estimated arrivals failed it on every port.

# The window is half a picosecond: far wider than the thousandths by which sessions differ, and
# narrower than sign-off's tolerance wherever a sink lies near the mean, as on core_clk's tree. It is a
# global, since flow hooks source these constraints inside a procedure.
set ::reference_window 0.5

proc finite_time {value} {
  expr {[string is double -strict $value] && ![regexp -nocase {inf|nan} $value] && abs($value) < 1e20}
}

proc at_reference_register {clock} {
  set ::reference_offset($clock) 0.0
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  if {![get_property [get_clocks $clock] is_propagated]} {
    return [list -clock $clock]
  }
  set names {}
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile* $cell] || [string match ICG* $cell]} {
      continue
    }
    # A pin that the clock does not reach has no finite arrival and is no sink: in shift, a timer
    # that passes no edge through a gate whose test enable is held at 1 leaves the gated
    # registers so, as the helper does.
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite_time $early] || ![finite_time $late]} {
      continue
    }
    lappend names [get_full_name $pin]
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {[llength $names] == 0} {
    error "at_reference_register: $clock reaches no register on its rising edge"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set nearest [tcl::mathfunc::min {*}[lmap time $times { expr {abs($time - $mean)} }]]
  set bound [expr {min($nearest + $::reference_window, max($nearest, 0.009 * abs($mean)))}]
  set candidates {}
  foreach name $names time $times {
    if {abs($time - $mean) <= $bound} {
      lappend candidates $name
    }
  }
  set chosen [lindex [lsort $candidates] 0]
  set ::reference_offset($clock) [expr {[lindex $times [lsearch -exact $names $chosen]] - $mean}]
  puts [format "at_reference_register: %s, %d sinks, mean %.4f, %d candidates, reference %s, %.4f from the mean" \
    $clock [llength $names] $mean [llength $candidates] $chosen $::reference_offset($clock)]
  return [list -clock $clock -reference_pin [get_pins $chosen]]
}

# Budgets from the mean arrival, as delays from the reference register. An input delay counts
# from the reference's arrival and an output delay back from it, so they move the opposite ways.
proc input_from_mean {clock budget} {
  expr {$budget - $::reference_offset($clock)}
}

proc output_from_mean {clock budget} {
  expr {$budget + $::reference_offset($clock)}
}
