# Timing view of a finished block at the one corner in CORNERS, and its abstract LEF

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
    error "block_views.tcl: give one corner a session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model would count the port drivers' cells into every arc, and these
# are the slow corner's, so the constraints are read without them.
set ::clock_tree_built 1
set ::env(SDC_WITHOUT_DRIVERS) 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
if {[env_var_equals BLOCK_LEF 1]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
