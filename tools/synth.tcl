# Synthesis of one level: gatesyn tools/synth.tcl slice|top OUTDIR SDC FILE...

lassign $argv level out sdc
set sources [lrange $argv 3 end]

switch -- $level {
    slice { set top cwe_slice }
    top   { set top cwe_top }
    default { error "unknown level '$level': give slice or top" }
}
if {![llength $sources]} { error "no RTL files given for $top" }
if {![file exists $sdc]} { error "constraints $sdc not found for $top" }
foreach name {SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
file mkdir $out

set threads 4
if {[info exists ::env(NUM_CORES)]} { set threads $::env(NUM_CORES) }
set_thread_count $threads

# libraries: LVT first, since the first file sets the units, and macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# DFFHQx4 and the asynchronous flops have no scan twin, and the scan flops
# are put in by the layout flow, so none of them may be chosen here
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# sources
if {$level eq "top"} {
    read_rtl -top $top -blackbox cwe_slice {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# Registers keep their source names and values so that the rtl check and
# the equivalence proof can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# An always-enabled kit clock gate would otherwise be swept away
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort high -stages $out/$top.stages

report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.stat.txt
report_checks -path_count 10 > $out/$top.paths.txt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
