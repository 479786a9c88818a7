# Register file gates off the clock for the tree build
# Each macro clock pin has a clock gate of its own. The tree builder would give those gates a
# tree of their own, clocked well ahead of the flops, so their clock pins are disconnected here,
# and each gate is hung on the register tree afterwards, at its macro pin.
# A macro clock pin is about 25 fF. The kit's largest gate drives it at about 42 ps at SS, inside
# the 50 ps limit, and with about the delay of a leaf buffer, where a small gate and a buffer
# after it came out 20 ps later than the registers beside them.
global register_file_gates
set register_file_gates {}
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate == "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "[$gate getName] drives more than [$inst getName]/$pin"
    }
    $gate swapMaster $macro_gate_master
    set clock_pin [$gate findITerm CLK]
    lappend register_file_gates [list $gate $inst $pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "Clock tree: [llength $register_file_gates] register file clock gates held back"
