# Floorplan Tcl from the synthesized cells, then the die and core from it
set options [list --stat $::env(SLICE_SYNTH_STAT) --utilization $::env(SLICE_UTILIZATION) \
    --halo $::env(MACRO_ROWS_HALO_X) --outer-ports $::env(SLICE_OUTER_PORTS) \
    --output $::env(SLICE_FLOORPLAN_TCL)]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { lappend options --lef $lef }
if {$::env(SLICE_OUTLINE) ne ""} { lappend options --outline {*}$::env(SLICE_OUTLINE) }
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] floorplan.py] {*}$options]
source $::env(SLICE_FLOORPLAN_TCL)
slice_outline
