# Slew on every pin of the clock networks at SS, against the specification's 50 ps on clock nets

foreach name {CHECK_LIBERTY CHECK_DATABASE CHECK_SPEF CHECK_CLOCK_SLEW_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check-clock-slew: FAIL, $name is not given"
    exit 1
  }
}
foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_SPEF) {*}$::env(CHECK_LIBERTY)] {
  if {![file exists $file]} {
    puts "check-clock-slew: FAIL, no file $file"
    exit 1
  }
}

suppress_message STA 1212
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)

# Functional mode at the slow corner, with the grade's derates and limits
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints fbc_func.sdc]
set_propagated_clock [all_clocks]

# A pin belongs to a clock network when a clock, not data, arrives at it: the tree's buffers and
# gates and the registers' clock pins.
set limit $::env(CHECK_CLOCK_SLEW_PS)
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
if {$pins < 1000} {
  puts "check-clock-slew: FAIL, only $pins clock network pins found"
  exit 1
}
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts [format "  over %-40s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
puts [format "check-clock-slew: %s, %d of %d clock network pins over %s ps at SS, worst %s %.1f ps" \
  $verdict [llength $over] $pins $limit $worst_pin $worst]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
