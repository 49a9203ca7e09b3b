# The misses of the routed top at one corner, as a list for the ECO: hold endpoints at the fast
# corner in both modes and pins over the slew limit at the slow one, in func. One corner and one
# mode a session, so that the port budgets count from the same registers as sign-off's.

set mode func
if {[info exists ::env(ECO_MODE)]} { set mode $::env(ECO_MODE) }
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
set corner $::env(ECO_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# In shift, hold from the input ports takes a margin of its own. The chip's flat timing picks
# another reference register for the port budgets than this session does and gives it less
# reconvergence credit: run O5 read recon_in[398] to recon_middle[398] at -0.6 ps at FF, where
# this session reads +21.4 ps on the same layout before its ECO, and its next two port paths
# 22.5 and 20.2 ps lower than here. The margin is about the largest of these gaps plus the 3 ps
# above.
proc hold_paths {margin args} {
  find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 {*}$args
}
set out [open $::env(ECO_LIST) [expr {$mode eq "func" ? "w" : "a"}]]
if {$corner eq "fast"} {
  set found {}
  if {$mode eq "shift"} {
    foreach path [hold_paths $::env(TOP_ECO_PORT_HOLD_MARGIN) -from [all_inputs -no_clocks]] {
      dict set found [get_full_name [get_property $path endpoint]] \
        [list [get_property $path slack] $::env(TOP_ECO_PORT_HOLD_MARGIN)]
    }
  }
  foreach path [hold_paths $::env(TOP_ECO_HOLD_MARGIN)] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $name]} { dict set found $name [list [get_property $path slack] $::env(TOP_ECO_HOLD_MARGIN)] }
  }
  dict for {name entry} $found {
    puts $out [format "hold %s %.2f %s %s" $name [lindex $entry 0] [lindex $entry 1] $mode]
  }
} else {
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} {
      puts $out "slew $pin $slack"
    }
  }
}
close $out
puts "eco_find: [exec wc -l < $::env(ECO_LIST)] misses at $corner after $mode"

# shift hold in a session of its own, appended to the same list
if {$corner eq "fast" && $mode eq "func"} {
  set ::env(ECO_MODE) shift
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
}
