# Procedures for the top floorplan script

# Ports by name, buses in bit order. Brackets in a pattern are literal.
proc find_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
      if {[[$port getNet] getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$port getName]]} { lappend names [$port getName] }
    }
    foreach name [lsort -command compare_port_names $names] {
      if {$name ni $found} { lappend found $name }
    }
  }
  return $found
}

proc compare_port_names {a b} {
  foreach name {a b} {
    if {![regexp {^(.*)\[(\d+)\]$} [set $name] -> base($name) bit($name)]} {
      set base($name) [set $name]
      set bit($name) -1
    }
  }
  set order [string compare $base(a) $base(b)]
  if {$order != 0} { return $order }
  return [expr {$bit(a) - $bit(b)}]
}

# Tracks of a layer across an edge, and the coordinate of the edge, in database units
proc edge_tracks {edge layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  switch $edge {
    north { return [list [$grid getGridX] [$die yMax]] }
    south { return [list [$grid getGridX] [$die yMin]] }
    west  { return [list [$grid getGridY] [$die xMin]] }
    east  { return [list [$grid getGridY] [$die xMax]] }
  }
  error "unknown edge $edge"
}

# Takes the free track nearest to the one wanted, with one free track left beside each pin
proc take_track {edge layer wanted count} {
  global floorplan_used
  for {set step 0} {$step < $count} {incr step} {
    foreach index [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$index < 1 || $index >= $count - 1} continue
      if {[info exists floorplan_used($edge,$layer,[expr {$index - 1}])]} continue
      if {[info exists floorplan_used($edge,$layer,$index)]} continue
      if {[info exists floorplan_used($edge,$layer,[expr {$index + 1}])]} continue
      set floorplan_used($edge,$layer,$index) 1
      return $index
    }
  }
  error "no free $layer track left on the $edge edge"
}

proc place_port_on_track {name edge layer tracks at index} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set across [expr {double([lindex $tracks $index]) / $unit}]
  set along [expr {double($at) / $unit}]
  if {$edge in {north south}} {
    set location [list $across $along]
  } else {
    set location [list $along $across]
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

proc nearest_track {tracks coordinate} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] <= $coordinate} { set low $middle } else { set high $middle }
  }
  if {abs([lindex $tracks $high] - $coordinate) < abs($coordinate - [lindex $tracks $low])} { return $high }
  return $low
}

# The pin of one of the instances that a port reaches through at most a few cells, or NULL
proc reached_pin {port instances} {
  set nets [list [$port getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $instances} { return $iterm }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getNet] eq $net || [$other isSpecial]} continue
          if {[$port getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Each port that reaches one of the instances is placed across from the pin that it reaches
proc place_ports_over_pins {edge layer patterns instances} {
  set block [ord::get_db_block]
  lassign [edge_tracks $edge $layer] tracks at
  set wanted {}
  foreach name [find_ports $patterns] {
    set iterm [reached_pin [$block findBTerm $name] $instances]
    if {$iterm eq "NULL"} continue
    set box [$iterm getBBox]
    if {$edge in {north south}} {
      set coordinate [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set coordinate [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend wanted [list [nearest_track $tracks $coordinate] $name]
  }
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry index name
    place_port_on_track $name $edge $layer $tracks $at [take_track $edge $layer $index [llength $tracks]]
  }
  puts "Placed [llength $wanted] ports on the $edge edge over the pins of $instances"
}

# Ports in bit order, a given number of tracks apart, centred on a point of the edge
proc place_ports_around {edge layer center spacing patterns} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [edge_tracks $edge $layer] tracks at
  set names [find_ports $patterns]
  set first [expr {[nearest_track $tracks [expr {round($center * $unit)}]] - $spacing * ([llength $names] - 1) / 2}]
  foreach name $names {
    place_port_on_track $name $edge $layer $tracks $at [take_track $edge $layer $first [llength $tracks]]
    incr first $spacing
  }
  puts "Placed [llength $names] ports on the $edge edge around $center um"
}

proc check_ports_placed {} {
  set missing {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$port getBPins]] == 0} { lappend missing [$port getName] }
  }
  if {[llength $missing]} {
    error "[llength $missing] ports have no place, such as [lrange $missing 0 4]"
  }
}


# The ports that reach one instance, as one group inside a span of the edge (um), in the order
# of the pins that they reach
proc place_ports_in_span {edge layer patterns instance from to} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign [edge_tracks $edge $layer] tracks at
  set box [[$block findInst $instance] getBBox]
  if {$edge in {north south}} {
    set low [$box xMin]
    set high [$box xMax]
  } else {
    set low [$box yMin]
    set high [$box yMax]
  }
  set wanted {}
  foreach name [find_ports $patterns] {
    set iterm [reached_pin [$block findBTerm $name] [list $instance]]
    if {$iterm eq "NULL"} { error "port $name reaches no pin of $instance" }
    set pin [$iterm getBBox]
    if {$edge in {north south}} {
      set coordinate [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    } else {
      set coordinate [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    lappend wanted [list $coordinate $name]
  }
  set span [expr {($to - $from) * $unit}]
  set first [nearest_track $tracks [expr {round($from * $unit)}]]
  set last [nearest_track $tracks [expr {round($to * $unit)}]]
  foreach entry [lsort -real -index 0 $wanted] {
    lassign $entry coordinate name
    set target [expr {round($from * $unit + $span * ($coordinate - $low) / ($high - $low))}]
    set index [take_track $edge $layer [nearest_track $tracks $target] [llength $tracks]]
    if {$index < $first || $index > $last} {
      error "no free $layer track for $name between $from and $to um on the $edge edge"
    }
    place_port_on_track $name $edge $layer $tracks $at $index
  }
  puts "Placed [llength $wanted] ports on the $edge edge between $from and $to um over $instance"
}
