# PICTURE OF THE CHANGE
# Cells of a routed slice DEF in an area around the queue's ready registers,
# drawn by the open tool without wires. The make target draws the whole
# slice and a copy of its DEF with the change's new cells alone, and lays
# the second over the first.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach option {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3
  Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $option false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_PNG)
