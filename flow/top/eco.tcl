# The last misses that sign-off reads on the routed top, mended in place on the routed database,
# each by a cell or two: input ports without a buffer, the hold endpoints and slew pins that the
# open extractor's parasitics show (eco_find.tcl). A first trial that ran the repairs here put in
# 5,863 cells and read setup at -164 ps.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_location {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set iterm [$::block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + [ord::dbu_to_microns $px] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns $py] / [llength $pins]}]
  }
  return [list $x $y]
}

# a pin by the name that the other session wrote, its brackets taken literally if need be
proc eco_pin {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {[llength $pins] != 1} { error "ECO: no single pin named $name" }
  return $pins
}

remove_fillers
set old {}
foreach inst [$block getInsts] { dict set old [$inst getName] 1 }
global_route -start_incremental

# input ports that reach logic without a buffer
set ports 0
foreach port [all_inputs -no_clocks] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  set buffered 1
  foreach pin $loads {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match BUF* $master] && ![string match HB* $master]} { set buffered 0 }
  }
  if {$buffered} continue
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell $::env(TOP_ECO_PORT_BUFFER) -load_pins $loads -location $location \
    -buffer_name eco_input -net_name eco_input_net
  incr ports
}

# hold: a buffer of about 10 ps at FF before the endpoint for every 10 ps under its margin, as
# many as the mode that misses most asks for
set misses {}
set slews {}
foreach line [split [string trim [exec cat $::env(ECO_HOLD_LIST) $::env(ECO_SLEW_LIST)]] \n] {
  lassign $line kind name slack margin
  if {$kind eq "slew"} { dict set slews $name 1; continue }
  set count [expr {int(ceil(($margin - $slack) / 10.0))}]
  if {![dict exists $misses $name] || [dict get $misses $name] < $count} { dict set misses $name $count }
}
set holds 0
dict for {name count} $misses {
  set pin [eco_pin $name]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(TOP_ECO_HOLD_BUFFER) -load_pins $pin -location [eco_location $pin] \
      -buffer_name eco_hold -net_name eco_hold_net
  }
  incr holds $count
}

# A point over a slice, which has no rows, or the nearest free site to it can lie far off.
proc eco_over_block {location} {
  lassign $location x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

# slew: a far load gets a buffer halfway along its net, a driver one beside it for all its loads.
# Where halfway lies over a slice, the load's buffer goes beside the driver: left to the legalizer,
# two such buffers landed beside their loads 105 um away, and their own inputs broke the limit.
foreach name [dict keys $slews] {
  set pin [eco_pin $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[get_property $pin direction] eq "input"} {
    set loads [list $pin]
    set location [eco_location [list $pin $driver]]
    if {[eco_over_block $location]} { set location [eco_location [list $driver]] }
  } else {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set location [eco_location [list $driver]]
  }
  insert_buffer -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -load_pins $loads -location $location \
    -buffer_name eco_slew -net_name eco_slew_net
}
utl::info FLW 982 "ECO: buffers for $ports input ports, $holds for hold, [dict size $slews] for slew"

# new cells placed around the old ones, which stay where they are
set held {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $old [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# the nets of the new cells routed again
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 983 "ECO: [llength $added] cells added, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
