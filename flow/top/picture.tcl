# Picture of the placed top: placement density over slices and ports, without the supply grid

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Single cells are under a pixel at this width, so the density map shows where they stand.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
