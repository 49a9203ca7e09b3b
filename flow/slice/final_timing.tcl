# Final timing of one mode (SIGNOFF_MODE) at the one corner in CORNERS

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/7_timing_$::env(SIGNOFF_MODE)_$::env(CORNERS).rpt
slice_report $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# limits
set corner $::env(CORNERS)
set setup [worst_slack -max -scene $corner]
set hold [worst_slack -min -scene $corner]
if {$setup < 0} {
    utl::error FLW 921 [format "setup misses by %.1f ps at %s in mode %s" [expr {-$setup}] $corner $::env(SIGNOFF_MODE)]
}
if {$hold < $::env(SLICE_HOLD_SPARE)} {
    utl::error FLW 922 [format "hold has %.1f ps to spare at %s in mode %s, under the %s ps that the top needs" \
        $hold $corner $::env(SIGNOFF_MODE) $::env(SLICE_HOLD_SPARE)]
}
if {$corner eq "typ"} {
    lassign [slice_clock_slew] slew where
    if {$slew > $::env(SLICE_CLOCK_SLEW)} {
        utl::error FLW 923 [format "clock-pin slew of %.1f ps at %s, over %s ps" $slew $where $::env(SLICE_CLOCK_SLEW)]
    }
}
