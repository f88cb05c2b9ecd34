# LAYOUT
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# PICTURE
# Supply nets and M1 are hidden, because the M8 and M9 straps and the rails
# would cover the cells. Below about 0.25 um a pixel the standard cells are no
# longer drawn, so a picture with cells is cut to an area of the die.
set area {}
if {[info exists ::env(TOP_IMAGE_AREA)] && $::env(TOP_IMAGE_AREA) ne ""} {
  set area [list -area $::env(TOP_IMAGE_AREA)]
}
save_image -resolution $::env(TOP_IMAGE_RESOLUTION) {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  $::env(TOP_IMAGE)
