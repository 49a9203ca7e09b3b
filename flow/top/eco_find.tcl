# The misses of the routed top at one corner, as a list for the ECO: hold endpoints at the fast
# corner and pins over the slew limit at the slow one, in func. One corner a session, so that the
# port budgets count from the same registers as sign-off's.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
set corner $::env(ECO_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_LIST) w]
if {$corner eq "fast"} {
  set paths [find_timing_paths -path_delay min -slack_max $::env(TOP_ECO_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    puts $out [format "hold %s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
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
puts "eco_find: [exec wc -l < $::env(ECO_LIST)] misses at $corner"
