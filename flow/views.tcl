# Hand-off views of the routed block, one corner a session

source [file join [file dirname [info script]] query.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_DIR)

# Libraries of this corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DATABASE)

# Functional constraints without the port drivers, so that the model's arcs
# start at the ports and the parent's drivers are not counted twice
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics, as the open extractor wrote them from the routed DEF
read_spef $output/fbc_$corner.spef

# Timing model
# The ports count from the clock pins, so the source latency stays out of the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fbc_$corner -cell_name fbc $output/fbc_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {$corner != "ss"} {
  exit
}

# Abstract, netlist and pin order, once
write_abstract_lef -bloat_occupied_layers $output/fbc.lef

write_verilog -remove_cells [physical_only_masters] $output/fbc.v

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } else {
        set edge north
        set position $x
      }
      lappend pins [list $edge $position [[$box getTechLayer] getName] [$bterm getName]]
    }
  }
}
set file [open $output/fbc_pins.txt w]
puts $file "# edge layer pin, along each edge from its west or south end"
foreach edge {south east north west} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position layer name
    puts $file [format "%-5s %-2s %-20s %10.3f" $edge $layer $name [expr {double($position) / $dbu}]]
  }
}
close $file
