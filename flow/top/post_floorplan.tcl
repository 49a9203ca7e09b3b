# Scan flops for the top's own registers, after the floorplan
source $::env(TOP_FLOW_DIR)/../common/scan_swap.tcl

# The internal scan enable is the net on the test enables of the top's clock
# gates. The sequencer's own gates have theirs tied low.
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_test_clocks.* [$inst getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [$net getName] ni $enables} { lappend enables [$net getName] }
}
if {[llength $enables] != 1} {
  error "the top's clock gates have [llength $enables] test enable nets ([lrange $enables 0 3]), not one"
}

# The sequencer runs on the raw clock and is not scanned.
scan_swap [lindex $enables 0] -net -keep {u_test_clocks.*}

# The swap drops the new flops from every exception, and the constraints that
# this stage writes out would lose them, so the committed file is read again.
read_sdc $::env(TOP_CONSTRAINTS)
