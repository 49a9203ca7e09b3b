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

# limits: none on the placement estimate; on the final parasitics met slack, and at TT the
# registers' clock-pin slew within sign-off's limit
if {$stage eq "6_final"} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 941 [format "%s mode at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  }
  # the registers of the report's slew lines (top_clock_slew_lines), against sign-off's 60 ps
  if {$corner eq "typ"} {
    set worst {0.0 none}
    set over 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[[[ord::get_db] findMaster $master] isBlock] || [string match ICG* $master]} continue
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew > 60.0} { incr over }
      if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
    if {$over} {
      utl::error FLW 942 [format "%s mode at %s: %d register clock pins over 60 ps, worst %.1f ps on %s" \
        $mode $corner $over {*}$worst]
    }
  }
}
