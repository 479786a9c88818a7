# Worst slacks of the project's own constraints in the open timer, on the hand-off netlist and
# parasitics, for the read-back of the standalone file to be held against

foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design fbc
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
if {$::env(CHECK_MODE) == "shift"} {
  source [file join [file dirname [info script]] shift_enables.tcl]
  scan_enable_at_flops_in_constraints
}
source $::env(CHECK_CONSTRAINTS)
set_propagated_clock [all_clocks]
puts [format "resolved: setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
