# LAYOUT PICTURE
# Drawn from a DEF, since the picture is made by the open tool. Cells and
# macros are shown with the pins and the M5 and M6 straps.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set pixels [expr { [info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 450 }]
set grid [expr { [info exists ::env(PICTURE_GRID)] ? $::env(PICTURE_GRID) : "true" }]

# A routed design can be drawn with its signal wires on M2 to M4.
set wires [expr { [info exists ::env(PICTURE_WIRES)] ? $::env(PICTURE_WIRES) : "false" }]
save_image -resolution [expr { $height / double($pixels) }] \
  -display_option [list Nets/Signal $wires] \
  -display_option {Nets/Clock false} \
  -display_option [list Nets/Power $grid] \
  -display_option [list Nets/Ground $grid] \
  -display_option {Layers/M1 false} \
  -display_option [list Layers/M2 $wires] \
  -display_option [list Layers/M3 $wires] \
  -display_option [list Layers/M4 $wires] \
  $::env(PICTURE_PNG)
