# First ECO round on the routed top, ahead of the parasitics that the ECO's lists are found on
# (eco_extract.tcl, eco_find.tcl), so that those lists see its changes. One corner, the slow one,
# in func, as the flow's final timing reads it.
#
# Clock leaves: the repair after the tree moves cells along late paths, registers too, and the
# tree is not built again behind it. In run T32 it moved seven registers about 105 um across a
# slice, each leaving its leaf buffer behind on the other side: leaf wires of 146 to 154 um, and
# clock-pin slews up to 87 ps at TT against sign-off's 60. Each register whose clock pin lies
# further from its leaf buffer than the tree's cluster reach goes to the nearest leaf of its own
# branch (the same clock, gated or not), found by tracing each leaf back through its buffers.
#
# Leaf buffers: a leaf whose registers see a clock-pin slew over the limit at SS gets a stronger
# buffer. In run T36 three leaves in the edge strips, where the global route was crowded, ran 82
# to 131 um of wire over 36 to 47 um of registers, and their BUFx4 and BUFx8 drivers gave up to
# 83.8 ps at SS and 69.3 ps at TT, against sign-off's 60 ps at TT.
#
# Port buffers: an input port whose path misses setup in the flow's own timing gets a stronger
# first buffer (run T32: pred1_valid's BUFx2 drove 19.4 fF of wire at 96 ps, -4.5 ps at SS).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "eco_prepare.tcl: give one corner, not '$::env(CORNERS)'"
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reach [expr {double($::env(TOP_ECO_LEAF_REACH))}]

# the router's extraction, as the final report takes it, read back for the timer
proc prepare_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_prepare.spef
  write_spef $spef
  read_spef $spef
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "eco_prepare: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a pin by its name, brackets taken literally
proc sta_pin {name} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} { error "eco_prepare: no single pin named $name" }
  return $pins
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# the net at the head of a chain of buffers: a gate's output, a clock port or a slice pin
proc branch_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return [$net getName] }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
  error "eco_prepare: no branch root within 64 buffers of [$net getName]"
}

proc clock_pin_report {pins} {
  foreach pin $pins {
    set sta_pin [sta_pin [iterm_name $pin]]
    utl::info FLW 986 [format "ECO prepare: %s on %s, clock arrival %.1f ps, slew %.1f ps at %s" \
      [iterm_name $pin] [[$pin getNet] getName] [expr {[get_property $sta_pin arrival_max_rise] * 1.0}] \
      [expr {[get_property $sta_pin slew_max] * 1.0}] $::env(CORNERS)]
  }
}

prepare_extract

# register clock pins and the leaf buffers that drive them
set sinks {}
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  lappend sinks $iterm
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list $net [branch_root $net] [iterm_xy $driver]]
  }
}

# far sinks to the nearest leaf of their own branch within reach
set moves {}
set far 0
foreach iterm $sinks {
  set net [$iterm getNet]
  lassign [dict get $leaves [$net getName]] - root from
  set at [iterm_xy $iterm]
  if {[distance $at $from] <= $reach} continue
  incr far
  set best ""
  set best_distance $reach
  dict for {name leaf} $leaves {
    lassign $leaf other other_root xy
    if {$other_root ne $root || $name eq [$net getName]} continue
    set d [distance $at $xy]
    if {$d <= $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::warn FLW 987 [format "ECO prepare: %s lies %.1f um from its leaf buffer, with no leaf of %s within %.0f um" \
      [iterm_name $iterm] [distance $at $from] $root $reach]
    continue
  }
  lappend moves [list $iterm $net $best [distance $at $from] $best_distance]
}
clock_pin_report [lmap move $moves {lindex $move 0}]

# leaf buffers whose registers' clock pins are over the slew limit
set leaf_limit [expr {double($::env(TOP_ECO_LEAF_SLEW))}]
set strong {}
foreach iterm $sinks {
  set slew [expr {[get_property [sta_pin [iterm_name $iterm]] slew_max] * 1.0}]
  if {$slew <= $leaf_limit} continue
  set driver [[net_driver [$iterm getNet]] getInst]
  if {[[$driver getMaster] getName] eq $::env(TOP_ECO_LEAF_BUFFER)} continue
  if {![dict exists $strong [$driver getName]] || [lindex [dict get $strong [$driver getName]] 1] < $slew} {
    dict set strong [$driver getName] [list [[$driver getMaster] getName] $slew [iterm_name $iterm]]
  }
}

# port buffers on paths that miss setup
set resized {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port] || [get_property $start direction] ne "input"} continue
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $start] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![get_property [get_lib_cells */$ref] is_buffer] || $ref eq $::env(TOP_ECO_PORT_BUFFER)} continue
    dict set resized [get_full_name $cell] [list $ref [get_full_name $start] [get_property $path slack]]
  }
}

remove_fillers
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move iterm from to before after
  $iterm disconnect
  $iterm connect $to
  dict set touched [$from getName] $from
  dict set touched [$to getName] $to
  utl::info FLW 988 [format "ECO prepare: %s from %s (%.1f um) to %s (%.1f um)" \
    [iterm_name $iterm] [$from getName] $before [$to getName] $after]
}
set held {}
dict for {name entry} $resized {
  lassign $entry ref port slack
  # port buffers are kept from the repairs' hands, and stay so
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] $::env(TOP_ECO_PORT_BUFFER)
  $inst setDoNotTouch $kept
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
  utl::info FLW 989 [format "ECO prepare: %s (%s, port %s at %.1f ps) to %s" $name $ref $port $slack \
    $::env(TOP_ECO_PORT_BUFFER)]
}
dict for {name entry} $strong {
  lassign $entry ref slew pin
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $::env(TOP_ECO_LEAF_BUFFER)
  $inst setDoNotTouch $kept
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
  dict set resized $name $entry
  utl::info FLW 993 [format "ECO prepare: leaf %s (%s, %.1f ps on %s) to %s" $name $ref $slew $pin \
    $::env(TOP_ECO_LEAF_BUFFER)]
}
utl::info FLW 990 "ECO prepare: $far register clock pins beyond $reach um of their leaf, [llength $moves] moved;\
  [expr {[dict size $resized] - [dict size $strong]}] port buffers and [dict size $strong] leaf buffers sized up"

# resized cells placed around the others, which stay where they are
foreach inst [$block getInsts] {
  if {[dict exists $resized [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 991 "ECO prepare: [dict size $touched] nets routed again"
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_4_eco_prepare_drc.rpt
detailed_route -output_drc $drc -verbose 0
if {[file exists $drc] && [file size $drc] > 0} {
  utl::error FLW 992 "ECO prepare: the router left violations, listed in $drc"
}
filler_placement $::env(FILL_CELLS)
global_connect

prepare_extract
clock_pin_report [lmap move $moves {lindex $move 0}]
write_db $::env(RESULTS_DIR)/5_route.odb
