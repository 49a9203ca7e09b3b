# Report figures shared by the slice and the top

proc stage_master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Setup and hold WNS and TNS at one corner
proc stage_corner_slack {corner} {
  return [list [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Standard cells less taps and fillers, their area and the SLVT count
proc stage_cell_area {} {
  set count 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
          || [string match DECAP* [$master getName]]} continue
    incr count
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [stage_master_area $master]}]
  }
  return [list $count $area $slvt]
}

# Count and area of the cells whose names match a pattern
proc stage_named_cells {pattern} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    incr count
    set area [expr {$area + [stage_master_area [$inst getMaster]]}]
  }
  return [list $count $area]
}
