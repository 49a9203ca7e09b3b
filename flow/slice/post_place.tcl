# Placed timing at the slow corner, and the placed DEF
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
write_def $::env(RESULTS_DIR)/3_place.def
