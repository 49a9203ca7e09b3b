# Shift-mode power and static drop of one level, vectorless, at the typical corner

source $::env(SCRIPTS_DIR)/load.tcl

set design $::env(DESIGN_NAME)
set report_file $::env(SHIFT_POWER_REPORT)
set supply 0.70
set faults {}
file delete -force $report_file
file mkdir [file dirname $report_file]

proc shift_power_read {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc shift_power_fault {text} {
  lappend ::faults $text
  puts "shift-power fault: $text"
}

# inputs
set inputs {SHIFT_POWER_ODB SHIFT_POWER_SPEF SHIFT_POWER_SDC SHIFT_POWER_LIMITS}
if {[info exists ::env(SHIFT_POWER_SLICE_REPORT)]} { lappend inputs SHIFT_POWER_SLICE_REPORT }
if {[info exists ::env(SHIFT_POWER_VSRC)]} {
  lappend inputs SHIFT_POWER_VDD_VSRC SHIFT_POWER_VSS_VSRC
  set ::env(SHIFT_POWER_VDD_VSRC) $::env(SHIFT_POWER_VSRC)/VDD.vsrc
  set ::env(SHIFT_POWER_VSS_VSRC) $::env(SHIFT_POWER_VSRC)/VSS.vsrc
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "shift_power: $name is not set or names no file"
  }
}

# limit of this level
set limit_lines [regexp -all -inline -line {^\s*ir_drop_pct\s*=.*$} [shift_power_read $::env(SHIFT_POWER_LIMITS)]]
if {[llength $limit_lines] != 1
    || ![regexp {^\s*ir_drop_pct\s*=\s*([0-9]+(?:\.[0-9]+)?)\s*(?:#.*)?$} [lindex $limit_lines 0] -> limit]} {
  error "shift_power: no single ir_drop_pct in $::env(SHIFT_POWER_LIMITS)"
}

# Typical corner: the flow loads slow and fast only, so the kit's TT libraries are read here
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(SHIFT_POWER_LIBS)] {
  read_liberty $lib
}
read_db $::env(SHIFT_POWER_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Shift mode. Port budgets take no part in power, so the constraints are read as before the
# tree: on the routed top their search of the mean clock arrival for each port took over a
# quarter of an hour. The clocks are propagated after.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 0
source $::env(SHIFT_POWER_SDC)
set_propagated_clock [all_clocks]

# Only drivers with no load may lack parasitics
read_spef $::env(SHIFT_POWER_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "shift_power: unparsed parasitic annotation report"
}
set listed 0
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} { error "shift_power: unknown driver in the annotation report: $name" }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr loaded }
  incr listed
}
if {$listed != $unannotated} { error "shift_power: $unannotated drivers without parasitics, $listed listed" }
if {$loaded > 0 || $partial > 0} {
  shift_power_fault "$loaded loaded and $partial partly annotated drivers without parasitics from the SPEF"
}

# The longest clock period is the shift cycle at both levels
set shift_clock ""
set shift_period 0.0
foreach clock [all_clocks] {
  if {[get_property $clock period] > $shift_period} {
    set shift_period [get_property $clock period]
    set shift_clock [get_name $clock]
  }
}

# Workload: every scan flop and scan input takes random fill, so half a transition per cycle
# of its own clock. Other inputs hold still, with scan enable and resets at 1.
set_power_activity -input -activity 0
foreach port {scan_en rst_n axi_rst_n} {
  if {[llength [get_ports -quiet $port]]} {
    set_power_activity -input_ports [get_ports $port] -activity 0 -duty 1
  }
}
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] == 0} {
  shift_power_fault "no scan inputs"
} else {
  set_power_activity -input_ports $scan_inputs -activity 0.5 -clock $shift_clock
}

set by_clock [dict create]
set unclocked 0
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
foreach flop $scan_flops {
  set clocks [get_property [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  dict lappend by_clock [get_name [lindex $clocks 0]] [get_pins -of_objects $flop -filter "direction == output"]
}
if {[llength $scan_flops] == 0} { shift_power_fault "no scan flops" }
if {$unclocked > 0} { shift_power_fault "$unclocked scan flops without exactly one clock in shift" }
set flop_lines {}
dict for {clock outputs} $by_clock {
  set_power_activity -pins $outputs -activity 0.5 -clock $clock
  lappend flop_lines [format "%d on %s (%.1f ns)" [llength $outputs] $clock \
    [expr {[get_property [get_clocks $clock] period] / 1000.0}]]
}

# power by group
with_output_to_variable power_text { report_power -format json -digits 6 }
set power [dict create]
set group_pattern {"%s":\s*\{\s*"internal":\s*([-+0-9.eE]+),\s*"switching":\s*([-+0-9.eE]+),\s*"leakage":\s*([-+0-9.eE]+),\s*"total":\s*([-+0-9.eE]+)}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp [format $group_pattern $group] $power_text -> internal switching leakage total]} {
    error "shift_power: report_power gave no $group group"
  }
  dict set power $group [list $internal $switching $leakage $total]
}
report_power
lassign [dict get $power Total] total_internal total_switching total_leakage total_all
lassign [dict get $power Macro] macro_internal macro_switching macro_leakage macro_all

# Blocks take their own level's figure in place of what their timing views give
set blocks {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cwe_slice"} {
    lappend blocks $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set slice_watts 0.0
set slice_verdict ""
if {[llength $blocks] > 0} {
  set slice_text [shift_power_read $::env(SHIFT_POWER_SLICE_REPORT)]
  set totals [regexp -all -inline -line {^power total\s+([0-9.]+) mW$} $slice_text]
  if {[llength $totals] != 2} {
    error "shift_power: no single total power in $::env(SHIFT_POWER_SLICE_REPORT)"
  }
  set slice_watts [expr {[lindex $totals 1] / 1e3}]
  regexp -line {^shift-power cwe_slice: .*$} $slice_text slice_verdict
  foreach inst $blocks {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
  }
}
set blocks_watts [expr {[llength $blocks] * $slice_watts}]
set cell_internal [expr {$total_internal - $macro_internal}]
set cell_switching [expr {$total_switching - $macro_switching}]
set cell_leakage [expr {$total_leakage - $macro_leakage}]
set macros_watts [expr {[llength $blocks] > 0 ? 0.0 : $macro_all}]
set view_watts [expr {[llength $blocks] > 0 ? $macro_all : 0.0}]
set level_watts [expr {$cell_internal + $cell_switching + $cell_leakage + $macros_watts + $blocks_watts}]
if {!($level_watts > 0.0) || !($cell_internal + $cell_switching > 0.0)} {
  shift_power_fault "no power"
}
if {[llength $blocks] > 0 && $macro_all > 0.01 * $slice_watts * [llength $blocks]} {
  shift_power_fault [format "the slices' timing views carry %.3f mW of their own" [expr {$macro_all * 1e3}]]
}

# Feed points: the top is fed at its bumps. A slice is fed on its M5 supply pins where the
# top's M6 straps cross them, which is every 2.7 um.
set feed_pitch 2.7
set unit [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  if {[info exists ::env(SHIFT_POWER_VSRC)]} {
    set sources($net) $::env(SHIFT_POWER_${net}_VSRC)
    continue
  }
  set sources($net) [file join [file dirname $report_file] ${design}_$net.vsrc]
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set lines {}
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { error "shift_power: $design has no $net pin" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      set width [expr {double([$box getDX]) / $unit}]
      set length [expr {double([$box getDY]) / $unit}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set steps [expr {max(1, int($length / $feed_pitch))}]
      for {set step 0} {$step < $steps} {incr step} {
        set y [expr {[$box yMin] / double($unit) + ($step + 0.5) * $length / $steps}]
        lappend lines [format "%.3f, %.3f, %.3f, %g" $x $y $width $volts]
      }
    }
  }
  if {[llength $lines] == 0} { error "shift_power: no M5 shape on the $net pin" }
  set stream [open $sources($net) w]
  puts $stream [join $lines \n]
  close $stream
}

# Static drop of each rail
set drop_lines {}
set block_names [lmap inst $blocks { $inst getName }]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages [file join [file dirname $report_file] ${design}_$net.csv]
  file delete -force $voltages
  analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltages
  set stream [open $voltages]
  set columns [split [gets $stream] ,]
  set name_column [lsearch -regexp $columns {(?i)instance}]
  set voltage_column [lsearch -regexp $columns {(?i)voltage}]
  if {$name_column < 0 || $voltage_column < 0} { error "shift_power: unknown columns in $voltages" }
  set worst -1.0
  set worst_block -1.0
  set where ""
  set rows 0
  while {[gets $stream row] >= 0} {
    set fields [split $row ,]
    set value [string trim [lindex $fields $voltage_column]]
    if {![string is double -strict $value]} { error "shift_power: unparsed line in $voltages: $row" }
    set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
    set name [string trim [lindex $fields $name_column]]
    if {$name in $block_names} { set worst_block [expr {max($worst_block, $drop)}] }
    if {$drop > $worst} {
      set worst $drop
      set where $name
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    shift_power_fault "no voltages for $net"
    continue
  }
  set share [expr {100.0 * $worst / $supply}]
  if {!($share <= $limit)} { shift_power_fault [format "%s drop %.3f%% over the limit" $net $share] }
  lappend drop_lines [format "%s worst drop  %.3f mV  %.3f%% of %.2f V  at %s" \
    $net [expr {$worst * 1e3}] $share $supply $where]
  if {[llength $blocks] > 0} {
    if {$worst_block < 0} { shift_power_fault "no $net voltage at the slices" }
    lappend drop_lines [format "    at the slice pins  %.3f mV  %.3f%%" [expr {$worst_block * 1e3}] [expr {100.0 * $worst_block / $supply}]]
  }
}

# report
proc milliwatts {watts} { format "%.3f mW" [expr {$watts * 1e3}] }
if {[llength $macros] == 0} {
  set macro_note "none"
} elseif {$macro_internal + $macro_switching == 0.0} {
  set macro_note [format "%d SRAMs idle, their clocks gated off by scan_en: the power view's %.3f mW leakage each" \
    [llength $macros] [expr {$macro_leakage * 1e3 / [llength $macros]}]]
} else {
  set macro_note [format "%d SRAMs, %s of it clocked" [llength $macros] [milliwatts [expr {$macro_internal + $macro_switching}]]]
}
if {[llength $blocks] == 0} {
  set slice_note "none"
} else {
  set slice_note "[llength $blocks] x [milliwatts $slice_watts] from $::env(SHIFT_POWER_SLICE_REPORT),\
 in place of [milliwatts $view_watts] from their views"
}
set lines [list \
  "$design: shift-mode power and static drop, a vectorless estimate" \
  "" \
  "layout       $::env(SHIFT_POWER_ODB)" \
  "parasitics   $::env(SHIFT_POWER_SPEF), $unannotated drivers without, $loaded of them with a load" \
  "constraints  $::env(SHIFT_POWER_SDC), mode shift" \
  "corner       typical: the kit's TT libraries at $supply V, and [join $::env(SHIFT_POWER_LIBS) {, }]" \
  "" \
  "Workload: scan flops switch half a transition per cycle of their shift clock:" \
  "  [join $flop_lines {, }]" \
  "scan inputs the same on $shift_clock; clocks as constrained; scan_en and resets held at 1," \
  "other inputs still; everything else propagated through the logic." \
  "" \
  "power internal    [milliwatts $cell_internal]" \
  "power switching   [milliwatts $cell_switching]" \
  "power leakage     [milliwatts $cell_leakage]" \
  "power macros      [milliwatts $macros_watts]  ($macro_note)" \
  "power slices      [milliwatts $blocks_watts]  ($slice_note)"]
if {$slice_verdict ne ""} { lappend lines "                  slice check: $slice_verdict" }
lappend lines "power total       [milliwatts $level_watts]" ""
if {[info exists ::env(SHIFT_POWER_VSRC)]} {
  lappend lines "Drop: fed at the bumps ($::env(SHIFT_POWER_VSRC))."
} else {
  lappend lines "Drop: fed on the M5 supply pins every $feed_pitch um, as the top feeds the block."
}
lappend lines {*}$drop_lines "limit        $limit% ($::env(SHIFT_POWER_LIMITS), ir_drop_pct)" ""
foreach fault $faults { lappend lines "fault: $fault" }
if {[llength $faults] == 0} {
  lappend lines "shift-power $design: pass"
} else {
  lappend lines "shift-power $design: FAIL ([join $faults {; }])"
}

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
