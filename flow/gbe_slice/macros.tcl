# SLICE MACRO PLACEMENT
# The arena pair stands against the west edge and the accumulator pair against
# the east edge, both pushed north, away from the spine, with their pins
# facing the middle. The directory sits in the middle of the south edge with
# its pins facing west, towards the arena and the fingerprint compare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# Between the two SRAMs of a pair only the pin escape is needed. Twice the
# row halo removes every row there, since rows that narrow would get no tap.
set pair_gap [expr { 2.0 * $::env(MACRO_ROWS_HALO_X) }]

# M4 pins sit 0.060 um above a multiple of 0.048 um in the macro, so a macro
# origin on a 0.048 um multiple puts every pin on an M4 track.
set track_y 0.048
set site_x 0.054

proc snap { value pitch direction } {
  set steps [expr { $value / $pitch }]
  if { $direction == "down" } {
    set steps [expr { floor($steps + 1e-6) }]
  } else {
    set steps [expr { ceil($steps - 1e-6) }]
  }
  return [expr { $steps * $pitch }]
}

proc macros_of { block master_name pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $found]
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

proc put { inst x y orientation } {
  log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# FIND THE MACROS
set arena [macros_of $block fakeram_256x128 *arena*]
set accumulator [macros_of $block fakeram_256x128 *acc*]
set directory [macros_of $block fakeram7_64x256 *]
if { [llength $arena] != 2 || [llength $accumulator] != 2 || [llength $directory] != 1 } {
  error "slice macros: expected 2 arena, 2 accumulator and 1 directory SRAM, found\
    [llength $arena], [llength $accumulator] and [llength $directory]"
}

# ARENA PAIR, WEST EDGE
lassign [size_of [lindex $arena 0]] tall_width tall_height
set top_y [snap [expr { $core_y1 - $tall_height }] $track_y down]
set outer_west [snap $core_x0 $site_x up]
set inner_west [snap [expr { $outer_west + $tall_width + $pair_gap }] $site_x up]
put [lindex $arena 0] $outer_west $top_y MY
put [lindex $arena 1] $inner_west $top_y MY

# ACCUMULATOR PAIR, EAST EDGE
set outer_east [snap [expr { $core_x1 - $tall_width }] $site_x down]
set inner_east [snap [expr { $outer_east - $pair_gap - $tall_width }] $site_x down]
put [lindex $accumulator 0] $outer_east $top_y R0
put [lindex $accumulator 1] $inner_east $top_y R0

# DIRECTORY, SOUTH EDGE MIDDLE
# It is centred between the pairs so that the pins of the inner arena SRAM
# and its own pins keep equal room where they face each other.
lassign [size_of [lindex $directory 0]] wide_width wide_height
set middle_x0 [expr { $inner_west + $tall_width }]
set middle_x1 $inner_east
set directory_x [snap [expr { ($middle_x0 + $middle_x1 - $wide_width) / 2.0 }] $site_x down]
set directory_y [snap $core_y0 $track_y up]
put [lindex $directory 0] $directory_x $directory_y R0

# PIN ESCAPE ROOM
# Every SRAM has all its pins on one edge, on M4, and the port buffers of the
# pins under the directory stand along its other three sides. Global
# placement holds cells to 40% of the rows in a strip in front of each pin edge
# that faces rows and all round the directory, so that the pin escapes and
# the buffers' wires find tracks at global routing. The directory's pin edge,
# with about 520 pins in 47 um, gets a strip half as deep again.
set escape 4.0
set escape_density 40

proc escape_room { x0 y0 x1 y1 } {
  log_cmd create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::escape_density
}

# The inner SRAM of each pair faces the rows; the outer one faces its twin.
foreach sram [list [lindex $arena 1] [lindex $accumulator 1]] {
  set box [$sram getBBox]
  set y0 [expr { double([$box yMin]) / $dbu }]
  set y1 [expr { double([$box yMax]) / $dbu }]
  if { [$sram getOrient] == "MY" } {
    set x [expr { double([$box xMax]) / $dbu }]
    escape_room $x $y0 [expr { $x + $escape }] $y1
  } else {
    set x [expr { double([$box xMin]) / $dbu }]
    escape_room [expr { $x - $escape }] $y0 $x $y1
  }
}

set box [[lindex $directory 0] getBBox]
set x0 [expr { double([$box xMin]) / $dbu }]
set x1 [expr { double([$box xMax]) / $dbu }]
set y1 [expr { double([$box yMax]) / $dbu }]
escape_room [expr { $x0 - 1.5 * $escape }] $core_y0 $x0 $y1
escape_room $x1 $core_y0 [expr { $x1 + $escape }] $y1
escape_room [expr { $x0 - $escape }] $y1 [expr { $x1 + $escape }] [expr { $y1 + $escape }]
