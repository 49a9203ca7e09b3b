# laypnr's repair of routed timing, ahead of the fill cells: setup, hold and the libraries'
# limits on extracted wires, each round routed and extracted again and undone if it loses

source [file join $::env(TOP_FLOW_DIR) reports.tcl]
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

set extraction [list -ext_model_file $::env(RCX_RULES)]

# setup first, with the hold buffers barred, since setup repair took them as buffers on long wires
repair_routed_timing -rounds 4 -skip_hold -setup_margin 5 -extract_args $extraction

# then hold, with the hold buffers freed and a setup repair that adds no buffer
unset_dont_use [get_lib_cells */HB*]
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin 3 -repair_args -skip_buffering \
  -extract_args $extraction
set_dont_use [get_lib_cells */HB*]

# The rounds above are judged by slack and left 76 pins over the libraries' slew and load limits
# on run T5, hold buffers among the drivers. These rounds take any gain, limits included.
repair_routed_timing -rounds 2 -skip_hold -all_gains -setup_margin 5 \
  -design_args {-slew_margin 10 -cap_margin 10} -extract_args $extraction

extract_parasitics {*}$extraction
top_report $::env(REPORTS_DIR)/5_3_routed_repair.rpt func
