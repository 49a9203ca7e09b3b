# Repair on the global routes in both modes, then the changed nets routed again
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] ../common/tree_repair.tcl]

modes_load estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose {*}$::env(TOP_GRT_REPAIR_ARGS)
bar_slvt
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -verbose {*}$::env(TOP_GRT_REPAIR_ARGS)
free_slvt

# Registers and clock cells are fixed while the new cells are legalized. Moved off their leaf
# buffers, registers took the register skew from 92 to 169 ps in an earlier run.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
utl::info FLW 951 "[llength $held] clock cells and registers held in place"
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
modes_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
