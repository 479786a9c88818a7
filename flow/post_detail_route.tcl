source [file join [file dirname [info script]] trunk_route.tcl]
release_trunk
puts "Clock trunk: [router_violations] router violations with the trunk released"
source [file join [file dirname [info script]] post_route_report.tcl]
