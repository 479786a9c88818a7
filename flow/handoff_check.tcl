# Hand-off constraints read back with the hand-off views and the kit alone, as a parent's timer would

foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}

# Messages from here on are the hand-off set's own
puts "handoff-check: libraries read"
read_verilog $::env(CHECK_NETLIST)
link_design fbc
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# Worst slack against the session that resolved the constraints, or against sign-off
set failed 0
foreach {name side expected} [list setup max $::env(CHECK_SETUP) hold min $::env(CHECK_HOLD)] {
  set slack [sta::worst_slack -$side]
  set verdict ok
  if {abs($slack - $expected) > 1.0} {
    set verdict FAIL
    incr failed
  }
  puts [format "handoff-check: %-4s %s slack %.2f ps, expected %.2f ps within 1 ps" $verdict $name $slack $expected]
}
if {$failed} {
  error "worst slack of [file tail $::env(CHECK_SDC)] differs from the expected"
}
