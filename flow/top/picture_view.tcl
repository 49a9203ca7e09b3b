# Shared by the top's pictures

# shapes that would cover the floorplan at this scale
proc picture_hide_clutter {} {
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
}

# {left bottom right top} of the die in um
proc picture_die {block} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
}

# Without -area the offscreen window has no useful size and the image is not written.
proc picture_save {box legend_height} {
  lassign $box left bottom right top
  save_image -area [list [expr {$left - 4}] [expr {$bottom - $legend_height}] [expr {$right + 4}] [expr {$top + 4}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
