# Flat timing of the routed top with every slice from its own netlist and parasitics

set started [clock milliseconds]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "flat timing: $text"
}

proc out {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

proc stop_here {} {
  set faults {}
  foreach text $::faults { dict set faults $text 1 }
  set faults [dict keys $faults]
  out "\nFaults"
  foreach text $faults { out "  $text" }
  out "\nresult: fail, [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
  exit 1
}

# lines of a step's printed output
proc step_messages {text} {
  lmap line [split [string trim $text] \n] {
    if {[string trim $line] eq ""} continue
    string trim $line
  }
}

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST \
    FLAT_SLICE_SPEF FLAT_SDC FLAT_SLICE_REPORT FLAT_REFERENCE FLAT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

file mkdir [file dirname $report]
close [open $report w]
out "Flat timing of cwe_top, $mode mode, $corner corner (ps)"
out "Slices [join $slices {, }] from the routed cwe_slice netlist, each with its own parasitics"

# inputs
out "\nInputs"
set inputs [concat $::env(FLAT_LIBS) [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC) $::env(FLAT_SLICE_REPORT) $::env(FLAT_REFERENCE)]]
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    fault "missing or empty input $path"
    continue
  }
  if {$path ni $::env(FLAT_LIBS)} {
    out [format "  %-100s %s" $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
  }
}
out "  [llength $::env(FLAT_LIBS)] Liberty files"
if {[llength $faults]} stop_here

set_thread_count $threads
define_corners $corner

# libraries and netlists
# The kit's libraries come first, since the first one read sets the time unit.
if {[catch {
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  tee -quiet -variable link_log {link_design cwe_top}
} message]} {
  fault "reading the design stopped: $message"
  stop_here
}
out "\nLink"
foreach line [step_messages $link_log] { out "  $line" }

# A module that is missing becomes an empty box, so each slice and every cell is checked.
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fault "$slice is not linked to the slice netlist"
  }
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set masters {}
foreach cell $leaves { dict set masters [get_property $cell ref_name] 1 }
foreach master [dict keys $masters] {
  if {[get_lib_cells -quiet */$master] eq ""} { fault "cell $master is in no Liberty file" }
}
set slice_cells [get_cells [lmap slice $slices {string cat $slice /*}]]
out "  [llength $leaves] leaf cells of [dict size $masters] kinds, [llength $slice_cells] of them in the slices"
if {[llength $faults]} stop_here

# parasitics
# The slice's file names its nets from its own ports, so it is read once for every copy.
if {[catch {
  tee -quiet -variable spef_log [list read_spef $::env(FLAT_TOP_SPEF)]
  foreach slice $slices {
    tee -quiet -append -variable spef_log [list read_spef -path $slice $::env(FLAT_SLICE_SPEF)]
  }
} message]} {
  fault "reading the parasitics stopped: $message"
  stop_here
}
out "\nParasitics"
foreach line [step_messages $spef_log] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} { fault "parasitics: $line" }
}

# Outputs that drive nothing, such as unused SRAM read bits and adder carries, have no
# parasitics and are counted apart.
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation_log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  lappend unannotated $name
}
set driving [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *]]
set open 0
set missing {}
foreach name $unannotated {
  set pin [get_pins $name]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set loads [lsearch -all -inline -not -glob [lmap load [get_fanout -from $pin -pin_levels 1] {get_full_name $load}] $cell/*]
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr open
    incr driving -1
  }
}
set annotated [expr {$driving - [llength $missing]}]
out [format "  %d of %d driving pins annotated (%.2f%%), %d outputs that drive nothing left out" \
  $annotated $driving [expr {100.0 * $annotated / max($driving, 1)}] $open]
if {[regexp {Found (\d+) partially} $annotation_log -> partial] && $partial > 0} {
  fault "$partial drivers only partly annotated"
}
foreach pin [lrange $missing 0 19] { fault "no parasitics on the net of $pin" }
if {[llength $missing] > 20} { fault "and [expr {[llength $missing] - 20}] more drivers without parasitics" }
puts "flat timing: design and parasitics read after [elapsed]"

# port budgets from sign-off's reference registers
# The SDC counts its port budgets from the register that at_mean_arrival in sign-off's SDC procedures
# finds, and the nearest registers lie within 0.01 ps of the mean. Here that procedure takes its other
# branch, and the slices' netlists and the router's parasitics move the arrivals by more than that, so
# it would pick another register. Once the SDC has sourced those procedures, at_mean_arrival returns
# the register that the reference session picked for the clock.
set references {}
set reference_file [open $::env(FLAT_REFERENCE)]
set reference_lines [split [string trim [read $reference_file]] \n]
close $reference_file
if {[lindex $reference_lines 0] ne "# $mode $corner"} {
  fault "$::env(FLAT_REFERENCE) is not for $mode at $corner"
}
foreach line [lrange $reference_lines 1 end] {
  if {![regexp {^(\S+) (\S+)$} $line -> clock pin]} {
    fault "unparsed line in $::env(FLAT_REFERENCE): $line"
    continue
  }
  dict set references $clock $pin
}
if {![dict size $references]} { fault "no reference register in $::env(FLAT_REFERENCE)" }
if {[llength $faults]} stop_here
set budgets {}

proc listed_reference {clock} {
  if {![dict exists $::references $clock]} { error "$::env(FLAT_REFERENCE) names no reference register for $clock" }
  set name [dict get $::references $clock]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} { error "reference pin $name of $clock is not in the design" }
  dict set ::budgets $clock $pin
  return [list -clock $clock -reference_pin $pin]
}

proc replace_mean_arrival {args} {
  if {[info commands at_mean_arrival] eq ""} return
  proc ::at_mean_arrival {clock} { listed_reference $clock }
}

# constraints
# Both netlists hold their clock trees, so the SDC counts its port budgets from propagated clocks.
set ::clock_tree_built 1
trace add execution source leave replace_mean_arrival
if {[catch {tee -quiet -variable sdc_log [list read_sdc $::env(FLAT_SDC)]} message]} {
  fault "the SDC stopped: $message"
  stop_here
}
trace remove execution source leave replace_mean_arrival
set_propagated_clock [all_clocks]
out "\nConstraints: $::env(FLAT_SDC), clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
# The SDC's cut at the slices' view pins names hierarchical pins here; it is replaced below.
foreach line [step_messages $sdc_log] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]
      && !($mode eq "shift" && [regexp {set_false_path: no path can end at 'u_slice\d+/} $line])} {
    fault "SDC: $line"
  }
  out "  $line"
}
# The two timers count an output's setup budget from different arrivals at the reference pin: this
# one from the early arrival with reconvergence credit, openroad from the late one without. Both
# arrivals are printed for that reason.
dict for {clock pin} $references {
  if {![dict exists $budgets $clock]} {
    fault "the SDC took no port budget from $clock, for which $::env(FLAT_REFERENCE) names $pin"
    continue
  }
  set reference [dict get $budgets $clock]
  out [format "  port budgets: %s from %s, picked by at_mean_arrival in openroad (%s)" $clock $pin $::env(FLAT_REFERENCE)]
  out [format "    clock latency of %s here %.1f early, %.1f late" $pin [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise]]
}
# Gaps in the constraints are listed with their first pins, and are no fault: in shift the
# slices' scan enable stops the SRAM clock gates, which leaves the SRAMs unclocked.
tee -quiet -variable setup_log {check_setup -verbose}
set shown 0
foreach line [step_messages $setup_log] {
  if {[string match Warning* $line]} {
    out "  check_setup: $line"
    set shown 0
  } elseif {[incr shown] <= 5} {
    out "    $line"
  } elseif {$shown == 6} {
    out "    ..."
  }
}

# scan flops of the slices in shift
# The kit's scan flops check D twice, once under SE low and once with no condition, and the timer
# keeps the second whatever SE is. In shift the SDC holds every slice's scan_en high, which the
# assertion slice_scan_enable_in_shift in cwe_test_clocks checks, so the D checks of every slice
# scan flop whose SE is at 1 are disabled. Their SI checks stay.
if {$mode eq "shift"} {
  set held {}
  set not_held {}
  foreach cell [get_cells -filter "ref_name =~ SDF*" [lmap slice $slices {string cat $slice /*}]] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held $cell
    } else {
      lappend not_held [get_full_name $enable]
    }
  }
  foreach pin [lrange $not_held 0 4] { fault "scan enable not held at 1 in shift: $pin" }
  if {[llength $not_held] > 5} { fault "and [expr {[llength $not_held] - 5}] more slice scan flops whose SE is not at 1" }
  out "  D checks left out on [llength $held] slice scan flops with SE at 1, [llength $not_held] with SE not at 1"
  if {![llength $held]} {
    fault "no slice scan flop with SE at 1 in shift"
  } else {
    set_disable_timing -from CLK -to D $held

    # Every scan input of those flops must keep its hold check.
    set scan_inputs [get_pins -of_objects $held -filter "lib_pin_name == SI"]
    set ends [find_timing_paths -path_delay min -to $scan_inputs -sort_by_slack \
      -group_path_count [llength $scan_inputs] -endpoint_path_count 1]
    if {[llength $ends]} {
      out [format "  hold timed on %d of their %d scan inputs, worst %.1f" [llength $ends] [llength $scan_inputs] \
        [get_property [lindex $ends 0] slack]]
    }
    if {[llength $ends] < [llength $scan_inputs]} {
      fault "[expr {[llength $scan_inputs] - [llength $ends]}] scan inputs of the slices without a hold check in shift"
    }
  }
}
puts "flat timing: constraints read after [elapsed]"

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} { fault "no constrained path found" }
out "\nSlack"
out [format "  %-5s %-5s setup WNS %8.1f TNS %10.1f failing endpoints %6d" $mode $corner \
  $setup [total_negative_slack -max] [sta::endpoint_violation_count max]]
out [format "  %-5s %-5s hold  WNS %8.1f TNS %10.1f failing endpoints %6d" $mode $corner \
  $hold [total_negative_slack -min] [sta::endpoint_violation_count min]]
if {$setup < 0} { fault [format "setup misses by %.1f ps" [expr {-$setup}]] }
if {$hold < 0} { fault [format "hold misses by %.1f ps" [expr {-$hold}]] }

# worst paths, each to its own endpoint
proc path_line {end} {
  format "%8.1f  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc worst_paths {title delay count full args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1 {*}$args]
  set ends [lrange $ends 0 [expr {$count - 1}]]
  out "\n$title"
  if {![llength $ends]} {
    out "  none"
    return
  }
  foreach end $ends { out "  [path_line $end]" }
  foreach end [lrange $ends 0 [expr {$full - 1}]] {
    tee -quiet -variable text [list report_checks -path_delay $delay -digits 1 -fields {slew capacitance fanout} \
      -from [get_property $end startpoint] -to [get_property $end endpoint] {*}$args]
    out $text
  }
}

worst_paths "Worst setup paths" max 3 3
worst_paths "Worst hold paths" min 3 3
puts "flat timing: worst paths after [elapsed]"

# across the slice edge
# The slices' clock pins are left out: only the tree passes them.
set slice_inputs [get_pins -filter "direction == input" [lmap slice $slices {string cat $slice /*}]]
set slice_inputs [lsearch -all -inline -not -glob [lmap pin $slice_inputs {get_full_name $pin}] */clk]
set slice_outputs [get_pins -filter "direction == output" [lmap slice $slices {string cat $slice /*}]]
worst_paths "Into the slices, setup" max 3 1 -through [get_pins $slice_inputs]
worst_paths "Into the slices, hold" min 3 1 -through [get_pins $slice_inputs]
worst_paths "Out of the slices, setup" max 3 1 -through $slice_outputs
worst_paths "Out of the slices, hold" min 3 1 -through $slice_outputs
puts "flat timing: paths across the slice edge after [elapsed]"

# hold inside the slices against the slice alone
# The slice's own report gives its hold WNS and its worst hold path first. That path is
# timed again in every copy, beside the worst hold of each copy's own registers and SRAMs.
set alone [open $::env(FLAT_SLICE_REPORT)]
set alone_lines [split [read $alone] \n]
close $alone
set alone_hold ""
set alone_start ""
set start ""
set min_path 0
foreach line $alone_lines {
  if {$alone_hold eq ""} { regexp {hold WNS\s+([-0-9.]+)} $line -> alone_hold }
  if {[regexp {^Startpoint: (\S+)(.*)} $line -> name rest]} {
    set start [expr {[string match "*input port*" $rest] ? "" : $name}]
  }
  regexp {^Endpoint: (\S+)} $line -> end
  if {[string match "Path Type: min*" $line]} { set min_path 1 }
  if {$min_path && [regexp {([-0-9.]+)\s+slack} $line -> alone_path]} {
    set alone_start $start
    set alone_end $end
    break
  }
}
if {$alone_hold eq ""} { fault "no hold WNS in $::env(FLAT_SLICE_REPORT)" }

out "\nHold inside the slices"
out "  alone: hold WNS $alone_hold ($::env(FLAT_SLICE_REPORT))"
if {$alone_start ne ""} {
  out "  alone: worst hold path $alone_start -> $alone_end, slack $alone_path"
}
set registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_slice\d+)/} [get_full_name $cell] -> slice]} { dict lappend registers $slice $cell }
}
foreach slice $slices {
  set own [concat [dict get $registers $slice] [get_cells -quiet -filter "ref_name == fakeram7_128x64" $slice/*]]
  set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -from $own -to $own]
  set line [format "  %-9s" $slice]
  if {[llength $ends]} {
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    append line [format " worst %6.1f" $slack]
    if {$alone_hold ne ""} { append line [format " (%+.1f against alone)" [expr {round(10 * ($slack - $alone_hold)) / 10.0}]] }
  }
  if {$alone_start ne ""} {
    set same [find_timing_paths -path_delay min -from [get_cells $slice/$alone_start] -to [get_cells $slice/$alone_end]]
    if {[llength $same]} {
      set slack [get_property [lindex $same 0] slack]
      append line [format ", the path alone worst %6.1f (%+.1f)" $slack [expr {round(10 * ($slack - $alone_path)) / 10.0}]]
    }
  }
  out $line
  if {[llength $ends]} { out "            [path_line $worst]" }
}
puts "flat timing: slice hold after [elapsed]"

# session
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
out [format "\nSession: %s, peak memory %.1f GB, %d threads" [elapsed] [expr {$peak / 1048576.0}] $threads]

if {[llength $faults]} stop_here
out "\nresult: pass"
