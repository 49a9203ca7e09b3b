# Timing view of a finished block at the one corner in CORNERS, in the mode of SIGNOFF_MODE

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
    error "handoff_views.tcl: give one corner a session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set library $::env(VIEW_LIBRARY)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model would count the port drivers' cells into every arc, and these are
# the slow corner's. The slice's constraints leave them out on SDC_WITHOUT_DRIVERS,
# the top's set them regardless, so the command does nothing while they are read.
set ::clock_tree_built 1
set ::env(SDC_WITHOUT_DRIVERS) 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source $::env(BLOCK_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $library $::env(VIEWS_DIR)/$library.lib
if {[env_var_equals BLOCK_LEF 1]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
