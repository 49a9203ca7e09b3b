# Constraints against the built tree, and repair against it at every corner

proc tree_constraints {sdc} {
  set ::clock_tree_built 1
  uplevel 1 [list source $sdc]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The kit's hold buffers are barred with the other weak cells. We free them
# for this repair alone, where they pad hold with about half the area that
# BUFx2 takes.
proc tree_repair {hold_margin args} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing {*}$args -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin -verbose
  set_dont_use [get_lib_cells */HB*]
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

# SLVT is kept for setup repair. Hold and limit repairs, which need no speed, take LVT, and the
# libraries' own bars come back after.
proc bar_slvt {} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

proc free_slvt {} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::env(DONT_USE_CELLS)
}
