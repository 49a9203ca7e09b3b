# SLVT cells back to LVT of the same size where setup keeps its slack. Only the master changes,
# so no wire moves and the routed layout stays as it is. Cells go in batches, those with the
# most slack first, and a batch that takes setup below the given slack, or below where it was,
# or adds over 5 ps to the failing total since the start, is taken back.
proc vt_recover {least_slack keep batch} {
  set block [ord::get_db_block]
  set worst [worst_slack -max]
  set total [total_negative_slack -max]

  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
    set lvt [get_lib_cells -quiet */[string range $master 0 end-2]L]
    if {![llength $lvt]} continue
    # the slack of the cell's own paths, and of the nets that feed it, whose load changes
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
      if {[get_property $pin direction] ne "input"} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $driver slack_max])}]
      }
    }
    if {$slack >= $least_slack} { lappend candidates [list $slack [$inst getName] $master [lindex $lvt 0]] }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]

  set swapped 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
    set group [lrange $candidates $first [expr {$first + $batch - 1}]]
    foreach entry $group { replace_cell [lindex $entry 1] [lindex $entry 3] }
    if {[worst_slack -max] < min($worst, $keep) || [total_negative_slack -max] < $total - 5.0} {
      foreach entry $group { replace_cell [lindex $entry 1] [lindex [get_lib_cells */[lindex $entry 2]] 0] }
      continue
    }
    incr swapped [llength $group]
  }
  utl::info FLW 971 [format "SLVT recovery: %d of %d candidates with %.0f ps of slack back to LVT; setup WNS %.1f ps" \
    $swapped [llength $candidates] $least_slack [worst_slack -max]]
  return $swapped
}
