# LAYOUT PICTURE
# Drawn from a DEF, since the picture is made by the open tool. Instances
# whose names match PICTURE_GROUPS are highlighted, one colour a pattern.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

set group 0
foreach pattern [expr { [info exists ::env(PICTURE_GROUPS)] ? $::env(PICTURE_GROUPS) : {} }] {
  select -type Inst -name $pattern -highlight $group
  incr group
}
gui::clear_selections
gui::fit
save_image -resolution [expr { [info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1 }] $::env(PICTURE_PNG)
