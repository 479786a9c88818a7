source [file join [file dirname [info script]] trunk_route.tcl]
suppress_message DRT 9828
route_trunk_first [list -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt] 24
