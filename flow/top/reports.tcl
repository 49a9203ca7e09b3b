# Stage reports of the top: slack, register and slice clocks, cells and hold buffers
source [file join [file dirname [info script]] ../common/reports.tcl]

proc top_corners {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Clock name, early and late arrival of the rising clock edge at a pin
proc top_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "top report: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock $early $late]
}

proc top_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices [$inst getName] }
  }
  return [lsort -dictionary $slices]
}

# Insertion delay of a slice's view, {min max} for a rising edge at the given slew.
# Each corner's view is the one whose name ends in that corner's.
proc top_view_insertion {corner slew} {
  global top_view_tables
  if {![info exists top_view_tables]} {
    set top_view_tables {}
    foreach name [top_corners] {
      set view [lsearch -inline -glob $::env(TOP_SLICE_VIEWS) *_$name.lib]
      if {$view eq ""} { error "top report: no slice view for the corner $name" }
      set text [exec cat $view]
      set entry {}
      foreach type {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $type]
        if {![regexp $pattern $text -> template values]} {
          error "top report: no ${type}_clock_tree_path in $view"
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $text -> index]} {
          error "top report: no template $template in $view"
        }
        dict set entry $type [list [split $index ,] [split $values ,]]
      }
      dict set top_view_tables $name $entry
    }
  }
  set result {}
  foreach type {min max} {
    lassign [dict get $top_view_tables $corner $type] index values
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Top registers by clock at one corner: {clock {count low high mean skew}}, skew by the midway arrival
proc top_register_clocks {corner} {
  set block [ord::get_db_block]
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [top_clock_arrival $pin $corner] clock early late
    dict lappend groups $clock [list $early $late]
  }
  set result {}
  dict for {clock arrivals} $groups {
    set low 1e9
    set high -1e9
    set middles {}
    foreach arrival $arrivals {
      lassign $arrival early late
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
      lappend middles [expr {($early + $late) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    dict set result $clock [list [llength $arrivals] $low $high $mean $skew]
  }
  return $result
}

proc top_slack_lines {mode} {
  set lines {}
  foreach corner [top_corners] {
    lappend lines [format "  %-5s %-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $mode $corner \
      {*}[stage_corner_slack $corner]]
  }
  return $lines
}

# Clock figures of the loaded mode at every corner
proc top_clock_lines {} {
  set lines {}
  lappend lines "Top registers by clock, ps (latency from early to late, skew by the midway arrival)"
  set means {}
  foreach corner [top_corners] {
    dict for {clock figures} [top_register_clocks $corner] {
      lassign $figures count low high mean skew
      dict set means $corner $clock $mean
      lappend lines [format "  %-5s %-10s %5d registers, latency %.1f to %.1f, mean %.1f, skew %.1f" \
        $corner $clock $count $low $high $mean $skew]
    }
  }
  lappend lines "" "Slice clock pins, ps: arrival, and the slice registers' latency from the view's insertion delay,\
    against the mean of the top's registers on the same clock"
  foreach corner [top_corners] {
    foreach slice [top_slices] {
      set pin [get_pins $slice/clk]
      lassign [top_clock_arrival $pin $corner] clock early late
      set middle [expr {($early + $late) / 2.0}]
      lassign [top_view_insertion $corner [get_property $pin slew_max]] inner_min inner_max
      set mean [expr {[dict exists $means $corner $clock] ? [dict get $means $corner $clock] : 0.0}]
      lappend lines [format "  %-5s %-10s %-10s pin %.1f to %.1f, registers %.1f to %.1f, offset %.1f to %.1f" \
        $corner $slice $clock $early $late [expr {$middle + $inner_min}] [expr {$middle + $inner_max}] \
        [expr {$middle + $inner_min - $mean}] [expr {$middle + $inner_max - $mean}]]
    }
  }
  return $lines
}

# Worst clock-pin slews of the top's registers over the corners loaded, against the 60 ps that
# sign-off allows at TT
proc top_clock_slew_lines {} {
  set block [ord::get_db_block]
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend slews [list [expr {[get_property $pin slew_max] * 1.0}] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews { if {[lindex $entry 0] > 60.0} { incr over } }
  set lines [list [format "Register clock-pin slew at %s: worst %.1f ps, %d of %d pins over 60 ps" \
    [join [top_corners] ,] [lindex $slews 0 0] $over [llength $slews]]]
  foreach entry [lrange $slews 0 4] {
    lappend lines [format "  %.1f  %s" {*}$entry]
  }
  return $lines
}

proc top_report {path mode} {
  set out [open $path w]
  puts $out "Slack by mode and corner, ps"
  puts $out [join [top_slack_lines $mode] \n]
  puts $out ""
  puts $out [join [top_clock_lines] \n]
  puts $out ""
  puts $out [join [top_clock_slew_lines] \n]

  lassign [stage_cell_area] count area slvt
  puts $out [format "\nStandard cells: %d, %.1f um2 (taps and fillers left out), %d SLVT (%.1f%%)" \
    $count $area $slvt [expr {100.0 * $slvt / $count}]]
  puts $out [format "Clock tree cells: %d, %.1f um2" {*}[stage_named_cells clk*]]
  puts $out [format "Hold buffers: %d, %.1f um2" {*}[stage_named_cells hold*]]
  close $out
  puts [exec cat $path]
}
