# Setup repair at the slow corner after detailed placement, then the placed figures

# repair and legalize
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# Input port buffers stay as sized here, so that no later repair takes one out. This came too late
# for pred1_valid, whose buffer the timing-driven global placement had already removed (runs T22
# and T25); the ECO stage gives it one. The output buffers stay free, since the chain order after
# the tree reconnects those of the scan outputs.
set_dont_touch [get_cells -quiet -filter "name =~ input*" *]
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# chains and scan enable, traced through any buffer that the repair put in
source $::env(TOP_FLOW_DIR)/chains.tcl
set lengths [check_chains [file rootname $::env(SCAN_CHAIN_FILE)]_placed.json]
set enables [check_scan_enable]

# cells, their area against the rows, and the SLVT share
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}

# timing at each corner: setup at the slow one, hold at the fast one
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set unit [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.1f um2, %.1f%% of the rows" [expr {double($area) / $unit / $unit}] \
  [expr {100.0 * $area / $row_area}]]
puts $summary "setup at slow: WNS [sta::format_time [sta::worst_slack_scene $slow max] 1] ps,\
  TNS [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] ps"
puts $summary "hold at fast: WNS [sta::format_time [sta::worst_slack_scene $fast min] 1] ps,\
  TNS [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1] ps"
puts $summary "chains [llength $lengths], flops [join $lengths { }]"
puts $summary "scan enable pins $enables, on the internal scan enable"
close $summary

set paths $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $paths
