# Commit registers beside the evaluator's clock gates
#
# commit_pending and commit_done hold the evaluator's grant, whose paths end at the enables of
# the evaluator's clock gates. The tree gives those gates their clock about 200 ps ahead of the
# registers, which the placement's ideal clocks do not show, and in run T35 the placer left
# commit_pending by the AXI ports, some 250 um from the gates, for -90 ps once routed. Their other
# loads are AXI-domain paths of a 2 ns cycle and the active set's gate, which have slack. We fix
# them at the gates' mean place from the first placement for the timing-driven one, and the step
# after it frees them again.

set block [ord::get_db_block]
set gates [get_cells -filter "ref_name =~ ICG*" {u_evaluator.u_pool.* u_evaluator.g_stage_gate*}]
if {![llength $gates]} { error "commit placement: the evaluator has no pool or stage clock gate" }
set x 0
set y 0
foreach gate $gates {
  lassign [[$block findInst [get_full_name $gate]] getLocation] gate_x gate_y
  set x [expr {$x + $gate_x}]
  set y [expr {$y + $gate_y}]
}
set x [expr {$x / [llength $gates]}]
set y [expr {$y / [llength $gates]}]

# the nearest row, and a site in it with room for the three
set row NULL
set best Inf
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax] + 4000)}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  if {$dx + $dy < $best} {
    set best [expr {$dx + $dy}]
    set row $candidate
  }
}
if {$row eq "NULL"} { error "commit placement: the top has no rows" }
set box [$row getBBox]
set x [expr {min(max($x, [$box xMin]), [$box xMax] - 4000)}]
set site [[$row getSite] getWidth]
set origin [lindex [$row getOrigin] 0]
set x [expr {$origin + ($x - $origin) / $site * $site}]

set registers [get_cells {u_axi_regs.commit_pending* u_axi_regs.commit_done* u_axi_regs.commit_stale*}]
if {[llength $registers] != 3} { error "commit placement: [llength $registers] commit registers, not three" }
foreach register $registers {
  set inst [$block findInst [get_full_name $register]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  utl::info FLW 905 "commit placement: [$inst getName] at [ord::dbu_to_microns [lindex [$inst getLocation] 0]]\
    [ord::dbu_to_microns [lindex [$inst getLocation] 1]] um"
}
