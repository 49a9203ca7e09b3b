# Repair on the global routes, then the changed nets routed again
source [file join [file dirname [info script]] reports.tcl]

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
top_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt func
