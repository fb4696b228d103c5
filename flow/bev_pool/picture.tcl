# Layout picture of a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Placement density over the floorplan, without wires. Cells in the strip are
# too small to show one by one at this scale.
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
