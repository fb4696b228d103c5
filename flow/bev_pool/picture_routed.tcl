# Layout picture of a routed DEF, signal wires shown

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hide everything under M8, so only signal and clock nets are drawn
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
