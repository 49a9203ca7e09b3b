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
