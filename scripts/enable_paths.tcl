# Worst setup path into each register file's enables and each clock gate's enable, at SS in one mode

foreach name {CHECK_LIBERTY CHECK_DATABASE CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "enable-paths: FAIL, $name is not given"
    exit 1
  }
}
foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_SPEF) {*}$::env(CHECK_LIBERTY)] {
  if {![file exists $file]} {
    puts "enable-paths: FAIL, no file $file"
    exit 1
  }
}

suppress_message STA 1212
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints fbc_$mode.sdc]
set_propagated_clock [all_clocks]

# Slacks come in the constraints' unit, ps
proc worst_into {pins} {
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

# Register file enables and the gates in front of their clock pins
set rows 0
set untimed 0
puts [format "%-48s %9s  %s" "Enable pin" "Slack ps" "Startpoint"]
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match fakeregfile_* $master]} {
    set pins [list [get_pins [get_full_name $inst]/wen_in] [get_pins [get_full_name $inst]/ren_in]]
  } elseif {[string match ICG* $master]} {
    set pins [list [get_pins [get_full_name $inst]/ENA]]
  } else {
    continue
  }
  foreach pin $pins {
    set worst [worst_into $pin]
    if {[llength $worst] == 0} {
      puts [format "%-48s %9s" [get_full_name $pin] "untimed"]
      incr untimed
      continue
    }
    lassign $worst slack start
    puts [format "%-48s %9.1f  %s" [get_full_name $pin] $slack $start]
    incr rows
  }
}
if {$rows == 0} {
  puts "enable-paths: FAIL, no register file or clock gate found"
  exit 1
}
puts "enable-paths: $rows enable pins timed in $mode, $untimed untimed"
