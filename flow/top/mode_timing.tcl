# Timing of one mode (SIGNOFF_MODE) at the one corner in CORNERS, on the
# placement estimate after the tree or on the final parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] reports.tcl]

set stage $::env(TIMING_STAGE)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# the slice's view at TT, for the slice clock lines of that corner's report
if {$corner eq "typ"} {
  set ::env(TOP_SLICE_VIEWS) [concat $::env(TOP_SLICE_VIEWS) $::env(TOP_SLICE_TYP_LIB)]
}

set report $::env(REPORTS_DIR)/${stage}_timing_${mode}_${corner}.rpt
top_report $report $mode
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# limits: none on the placement estimate, met slack on the final parasitics
if {$stage eq "6_final"} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 941 [format "%s mode at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  }
}
