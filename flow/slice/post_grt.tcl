# Timing on the global routes, before detailed routing
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] reports.tcl]
slice_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
