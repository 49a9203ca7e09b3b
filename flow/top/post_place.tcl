# Setup repair at the slow corner after detailed placement, then the placed figures

# The AXI-domain clock mux and its gate stand next to group clock gate 0, whose output the mux
# takes in shift, so that the tree builder starts the AXI-domain tree where the core tree
# starts. Left to the placer, the mux stood at the south edge in run T16, 236 um from that gate
# and 170 um from its own gate, and the AXI domain came 150 ps after the core in shift at SS.
set block [ord::get_db_block]
set group_gate NULL
set axi_gate NULL
foreach inst [$block getInsts] {
  if {[string match {u_test_clocks.g_group*0*.u_gate.u_icg} [$inst getName]]} { set group_gate $inst }
  if {[string match u_test_clocks.u_axi_gate.u_icg [$inst getName]]} { set axi_gate $inst }
}
if {$group_gate eq "NULL" || $axi_gate eq "NULL"} { error "post_place: group clock gate 0 or the AXI gate not found" }
set mux NULL
foreach iterm [[[$axi_gate findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
}
if {$mux eq "NULL"} { error "post_place: the AXI gate's clock has no driver" }
lassign [$group_gate getLocation] x y
set step [expr {2 * [[$group_gate getMaster] getWidth]}]
foreach inst [list $mux $axi_gate] {
  set x [expr {$x + $step}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 952 "[$mux getName] and [$axi_gate getName] moved next to [$group_gate getName]"

# repair and legalize
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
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
