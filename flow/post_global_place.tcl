# The collector's region holds it together through global placement only. It is
# removed before the scan enable buffers are placed, because a region keeps out
# every cell outside its group, and the scan enable, clock tree, repair and hold
# buffers of the collector's registers would then stand outside it, far from
# their loads.
set block [ord::get_db_block]
odb::dbGroup_destroy [$block findGroup collector]
odb::dbRegion_destroy [$block findRegion collector]

# Scan chains by location, then fresh parasitics for the resizer
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
estimate_parasitics -placement

# Constraints, macros and supplies
source [file join [file dirname [info script]] placement_checks.tcl]
