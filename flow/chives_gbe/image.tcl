# LAYOUT
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# PICTURE
# Supply nets are hidden, because the M8 and M9 straps would cover the die.
# Below about 0.2 um a pixel the standard cells are no longer drawn.
save_image -resolution $::env(TOP_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TOP_IMAGE)
