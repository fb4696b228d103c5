# Layout picture of a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and blockages, without wires or the power grid
save_image -width 1000 -display_option {Layers/* false} -display_option {Nets/* false} \
  $::env(PICTURE_PNG)
