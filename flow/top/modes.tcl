# Scan shift beside the functional mode, for the repairs and reports of a layout step

# The SDC's port budgets take the mean clock arrival over every scene of the session, the other
# mode's too. Read that way, shift put its clk reference pin on a core register, which clk does
# not reach in shift, and rst_n and scan_en missed hold by 300 ps that were not there. So a
# mode's constraints are read, and its reports made, with its own scenes alone in view.
proc modes_only {mode script} {
  rename ::sta::scenes ::modes_all_scenes
  proc ::sta::scenes {} "incr ::modes_scene_calls; get_scenes -modes $mode *"
  catch {uplevel 1 $script} result options
  rename ::sta::scenes {}
  rename ::modes_all_scenes ::sta::scenes
  return -options $options $result
}

proc modes_read_sdc {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::modes_scene_calls 0
  modes_only $mode { read_sdc -mode $mode $::env(TOP_CONSTRAINTS) }
  if {!$::modes_scene_calls} {
    utl::error FLW 961 "modes: the $mode constraints asked for no scene, so their port budgets may follow the other mode"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# func and shift, each with a scene at every corner, then the wires estimated or extracted again by
# the command given: scenes made after an estimate have no wire load. The first set_mode takes over
# the mode that was loaded and drops its constraints, so func is read again. Commands are left in
# func, which the step's write_sdc then writes.
proc modes_load {args} {
  set caller_mode [array get ::env SIGNOFF_MODE]
  set_mode func
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  set ::clock_tree_built 1
  modes_read_sdc func
  modes_read_sdc shift
  unset ::env(SIGNOFF_MODE)
  array set ::env $caller_mode
  set_mode func
  {*}$args
}

# The stage report of func, then the slack and register clocks of shift
proc modes_report {path} {
  modes_only func { top_report $path func }
  set lines [list "" "Shift mode, ps"]
  lappend lines {*}[modes_only shift { top_slack_lines shift }]
  foreach scene [get_scenes -modes shift *] {
    set scene [get_name $scene]
    dict for {clock figures} [top_register_clocks $scene] {
      lappend lines [format "  %-10s %-13s %5d registers, latency %.1f to %.1f, mean %.1f, skew %.1f" \
        $scene $clock {*}$figures]
    }
  }
  set out [open $path a]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
