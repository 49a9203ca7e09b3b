# Routed top up to M5, without the supply grid, for the documents

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The top's wires over the slices are on M6 and M7, which would cover the floorplan.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# own layer colours, so that the legend can name them
set legend {
  M1 "#a0a0a0"
  M2 "#4a90ff"
  M3 "#3cc43c"
  M4 "#ffa040"
  M5 "#ff50c0"
}
foreach {layer color} $legend {
  gui::set_display_controls "Layers/$layer" color $color
}

# legend under the die
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {double([$die xMin]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set x $left
foreach {layer color} $legend {
  gui::add_label $x [expr {$bottom - 10}] "\u25a0" "left center" $color 14
  gui::add_label [expr {$x + 10}] [expr {$bottom - 10}] $layer "left center" light_gray 11
  set x [expr {$x + 40}]
}
gui::add_label $x [expr {$bottom - 10}] "M6 and above, vias and supply nets hidden" \
  "left center" light_gray 11

# Without -area the offscreen window has no useful size and the image is not written.
save_image -area [list [expr {$left - 4}] [expr {$bottom - 18}] [expr {$right + 4}] [expr {$top + 4}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
