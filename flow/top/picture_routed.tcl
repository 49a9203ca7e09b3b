# Routed top up to M5, without the supply grid, for the documents

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] picture_view.tcl]

# The top's wires over the slices are on M6 and M7, which would cover the floorplan.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Shape Types/Routing/Vias" visible false
picture_hide_clutter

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
lassign [picture_die $block] left bottom right top
set x $left
foreach {layer color} $legend {
  gui::add_label $x [expr {$bottom - 10}] "\u25a0" "left center" $color 14
  gui::add_label [expr {$x + 10}] [expr {$bottom - 10}] $layer "left center" light_gray 11
  set x [expr {$x + 40}]
}
gui::add_label $x [expr {$bottom - 10}] "M6 and above, vias and supply nets hidden" \
  "left center" light_gray 11

picture_save [list $left $bottom $right $top] 18
