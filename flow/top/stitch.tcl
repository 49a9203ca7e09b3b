# First global placement and the top's chains by location

# The floorplan places every port, so the stage skips its own global
# placement. We run a quick one without timing, only to order the chains.
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(TOP_FLOW_DIR)/../common/scan_stitch.tcl
scan_stitch $::env(SCAN_CHAIN_FILE) $::env(SCAN_MAX_CHAIN_LENGTH) scan_in scan_out \
  $::env(SCAN_FIRST_CHAIN) $::env(SCAN_CHAIN_COUNT)

# The clock tree step reorders the chains in the chain file, so it starts from this copy each
# time it runs.
file copy -force $::env(SCAN_CHAIN_FILE) [file rootname $::env(SCAN_CHAIN_FILE)]_placed.json
