# Pin edges from the generated floorplan
source $::env(SLICE_FLOORPLAN_TCL)
slice_pins
