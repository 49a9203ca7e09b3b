# Constraints against the built tree, the AXI-domain tree aligned, then repair
# at both corners in both modes
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] clock_align.tcl]
source [file join [file dirname [info script]] ../common/tree_repair.tcl]

tree_constraints $::env(TOP_CONSTRAINTS)
top_report $::env(REPORTS_DIR)/4_cts_tree.rpt func

# AXI-domain tree: group clock 0 taken at its gate for shift, then the
# tree delayed to the core tree
align_shift_tap $::env(TOP_SHIFT_TAP_BUFFER)
align_axi_clock $::env(TOP_AXI_DELAY_BUFFER) slow $::env(TOP_AXI_DELAY_TOLERANCE) $::env(TOP_AXI_DELAY_LIMIT)

# slice clock pins against the top's registers
set report [read [open $::env(TOP_SLICE_TIMING_REPORT)]]
if {![regexp -line {^\s+slow\s+\d+ registers, latency \S+ to \S+, mean ([0-9.]+)} $report -> slice_latency]} {
  error "post_cts: no slow register latency in $::env(TOP_SLICE_TIMING_REPORT)"
}
align_slice_clocks $::env(TOP_SLICE_DELAY_BUFFER) slow $slice_latency $::env(TOP_SLICE_CLOCK_ALLOWANCE) \
  $::env(TOP_SLICE_DELAY_TOLERANCE) $::env(TOP_SLICE_DELAY_LIMIT)
detailed_placement
estimate_parasitics -placement
top_report $::env(REPORTS_DIR)/4_cts_aligned.rpt func

# chains leaf by leaf, checked through any buffer
source $::env(TOP_FLOW_DIR)/chains.tcl
source $::env(TOP_FLOW_DIR)/../common/scan_stitch.tcl
file copy -force [file rootname $::env(SCAN_CHAIN_FILE)]_placed.json $::env(SCAN_CHAIN_FILE)
scan_order_by_leaf $::env(SCAN_CHAIN_FILE) u_test_clocks.* u_test_clocks.g_group* u_reset_pipe.*
check_chains $::env(SCAN_CHAIN_FILE)

# shift beside func from here on, so that hold is repaired in both
modes_load estimate_parasitics -placement

# limits with margin, then setup
bar_slvt
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
free_slvt
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Hold alone with the hold buffers. Freed for setup repair as well, they
# served there as slow buffers on long wires.
bar_slvt
tree_repair $::env(TOP_CTS_HOLD_MARGIN) -hold
free_slvt
modes_report $::env(REPORTS_DIR)/4_cts_timing.rpt
