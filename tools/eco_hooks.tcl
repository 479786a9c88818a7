# Layout tool's own commands of the ECO, under the names that eco/eco1.tcl calls

# Router session that follows edits of a routed design. The first call, before the edits, opens it;
# each later one places the cells that changed and routes the nets that changed, globally, or in
# detail with extraction when asked. Returns the tool's figures as a dict.
proc route_edits {args} {
  follow_edits {*}$args
}

# Repairs that move no cell and leave the clock tree alone, so that only new cells and buffers change
proc repair_edits_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_last_gasp -skip_placing_again
}

proc repair_edits_hold {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -skip_cell_moves
}
