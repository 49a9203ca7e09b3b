# laypnr's repair of routed timing, ahead of the fill cells: the clock tree evened out, then setup,
# hold and the libraries' limits on extracted wires, each round routed and extracted again and
# undone if it loses, then SLVT given back where the slack allows

source [file join $::env(TOP_FLOW_DIR) reports.tcl]
source [file join $::env(TOP_FLOW_DIR) ../common/tree_repair.tcl]
source [file join $::env(TOP_FLOW_DIR) vt_recovery.tcl]
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

set extraction [list -ext_model_file $::env(RCX_RULES)]

# The tree's skew rose from 38 ps on the placement estimate to 77 ps once routed in run T18, and
# the evaluator's misses there came from it. A round that loses setup slack is undone.
repair_clock_tree -max_slew $::env(TOP_ROUTED_CLOCK_SLEW) -judge_by worst_slack -extract_args $extraction
extract_parasitics -for_timing {*}$extraction
top_report $::env(REPORTS_DIR)/5_3_routed_tree.rpt func

# setup first, with the hold buffers barred, since setup repair took them as buffers on long wires
repair_routed_timing -rounds 4 -skip_hold -setup_margin 5 -extract_args $extraction

# then hold, with the hold buffers freed, no SLVT, and a setup repair that adds no buffer
bar_slvt
unset_dont_use [get_lib_cells */HB*]
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin 3 -repair_args -skip_buffering \
  -extract_args $extraction

# The rounds above are judged by slack and left 76 pins over the libraries' slew and load limits
# on run T5, hold buffers among the drivers. These rounds take any gain, limits included.
set_dont_use [get_lib_cells */HB*]
repair_routed_timing -rounds 4 -skip_hold -all_gains -setup_margin 5 \
  -design_args {-slew_margin 10 -cap_margin 10} -extract_args $extraction

# In run T22 those rounds put in over 2,000 repeaters each and were undone, with 89 pins still
# past the libraries' own limits. These rounds repair those pins alone.
repair_routed_timing -rounds 2 -skip_hold -all_gains -setup_margin 5 \
  -design_args {-slew_margin 0 -cap_margin 0} -extract_args $extraction
free_slvt

# SLVT back to LVT of the same footprint wherever setup keeps its slack, which moves no wire.
# The timer sees an extraction only with -for_timing.
extract_parasitics -for_timing {*}$extraction
vt_recover $::env(TOP_VT_RECOVERY_SLACK) 5 $::env(TOP_VT_RECOVERY_BATCH)

extract_parasitics -for_timing {*}$extraction
top_report $::env(REPORTS_DIR)/5_3_routed_repair.rpt func
