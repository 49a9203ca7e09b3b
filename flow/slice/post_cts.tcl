# Constraints against the built tree, SRAM clocks ahead of it, then repair
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] ../common/tree_repair.tcl]

tree_constraints $::env(SLICE_SDC)

sram_clock_columns $::env(SLICE_SRAM_BUFFER)
detailed_placement
estimate_parasitics -placement
sram_clock_check $::env(SLICE_SRAM_LEAD)
slice_report $::env(REPORTS_DIR)/4_cts_tree.rpt

# repair against the tree
set before [slice_cell_names]
tree_repair $::env(SLICE_CTS_HOLD_MARGIN)
slice_report $::env(REPORTS_DIR)/4_cts_timing.rpt $before
