# Constraints against the built tree, SRAM clocks ahead of it, then repair
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

sram_clock_columns $::env(SLICE_SRAM_BUFFER)
detailed_placement
estimate_parasitics -placement
sram_clock_check $::env(SLICE_SRAM_LEAD)
slice_report $::env(REPORTS_DIR)/4_cts_tree.rpt

# Repair against the tree. The kit's hold buffers are barred with the other
# weak cells, and we free them here, where they pad hold with two thirds of
# the cells and half the area that BUFx2 takes.
set before [slice_cell_names]
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(SLICE_CTS_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement
estimate_parasitics -placement
slice_report $::env(REPORTS_DIR)/4_cts_timing.rpt $before
