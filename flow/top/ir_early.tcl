# Early static drop of the top floorplan, fed only at the bumps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/ir_early.rpt
file delete -force $report_file

# Resistances in use, for the log
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  puts [format "%s %.3f ohm a square" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# Workload: the plan's estimate, spread evenly over the outline
set watts [expr {[info exists ::env(TOP_POWER_W)] ? $::env(TOP_POWER_W) : 0.300}]
set volts [expr {[info exists ::env(TOP_VDD)] ? $::env(TOP_VDD) : 0.70}]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $unit / $unit}]
set density [expr {$watts / $die_area}]

# Slices draw by their area. The top's logic is not placed yet, so this session removes it and
# fills the rows instead: the rest of the power spreads over them by cell area.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
    odb::dbInst_destroy $inst
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

set slice_watts 0.0
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set power [expr {$density * $area}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set slice_watts [expr {$slice_watts + $power}]
  } elseif {[$inst isPlaced]} {
    lappend cells [list $inst $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
set rest_watts [expr {$watts - $slice_watts}]
foreach entry $cells {
  lassign $entry inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$rest_watts * $area / $cell_area}]
}

# Drop of each rail
set limit [exec sed -n {s/^ir_drop_pct *= *\([0-9.]*\).*/\1/p} $::env(TOP_LIMITS)]
set lines [list \
  [format "workload: %.0f mW over %.0f um2 (%.2f W/mm2), %.0f mW in the slices and %.0f mW in %d cells, at %.2f V" \
    [expr {$watts * 1e3}] $die_area [expr {$density * 1e6}] [expr {$slice_watts * 1e3}] [expr {$rest_watts * 1e3}] \
    [llength $cells] $volts]]
set pass 1
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  set voltages $::env(REPORTS_DIR)/ir_early_$net.csv
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/$net.vsrc -voltage_file $voltages
  set worst 0.0
  set worst_slice 0.0
  set where ""
  set stream [open $voltages]
  gets $stream header
  set columns [split $header ,]
  set name_column [lsearch -regexp $columns {(?i)instance}]
  set voltage_column [lsearch -regexp $columns {(?i)voltage}]
  while {[gets $stream row] >= 0} {
    set fields [split $row ,]
    set value [string trim [lindex $fields $voltage_column]]
    set drop [expr {$net eq "VDD" ? $volts - $value : $value}]
    set name [string trim [lindex $fields $name_column]]
    if {[string match u_slice* $name]} { set worst_slice [expr {max($worst_slice, $drop)}] }
    if {$drop > $worst} {
      set worst $drop
      set where $name
    }
  }
  close $stream
  set share [expr {100.0 * $worst / $volts}]
  if {!($share <= $limit) || $where eq ""} { set pass 0 }
  lappend lines [format "%s: worst drop %.2f mV (%.2f%%) at %s; at the slice pins %.2f mV (%.2f%%)" \
    $net [expr {$worst * 1e3}] $share $where [expr {$worst_slice * 1e3}] [expr {100.0 * $worst_slice / $volts}]]
}
lappend lines "limit: $limit%" "result: [expr {$pass ? {pass} : {fail}}]"

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
