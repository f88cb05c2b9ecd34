# PARTITIONS AND MACROS BY MASTER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hash {}
set slices {}
set replay {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    gbe_hash { lappend hash $inst }
    gbe_slice { lappend slices $inst }
    fakeram7_64x256 { lappend replay $inst }
  }
}
if {[llength $hash] != 1 || [llength $slices] != 4 || [llength $replay] != 2} {
  utl::error FLW 701 "expected 1 hash partition, 4 slices and 2 replay SRAMs,\
    found [llength $hash], [llength $slices] and [llength $replay]"
}
proc by_name {a b} { string compare [$a getName] [$b getName] }
set slices [lsort -command by_name $slices]
set replay [lsort -command by_name $replay]

# GRID
set row [lindex [$block getRows] 0]
set site_w [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_h [expr {[[$row getSite] getHeight] / double($dbu)}]
proc snap {value step} { expr {round($value / $step) * $step} }
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
lassign [size_of $hash] hash_w hash_h
lassign [size_of [lindex $slices 0]] slice_w slice_h
lassign [size_of [lindex $replay 0]] sram_w sram_h

# COLUMNS, ARMS AND CHANNELS
# Partition corners lie on multiples of the M5 pitch, which keeps the
# partitions' pins on the top's tracks. The west column is rounded towards
# the west and the east column towards the east, so that neither channel
# outgrows its limit. The vertical arm between the columns takes what the
# die's width leaves.
set step 0.048
proc floor_to {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc ceil_to {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set channel_max $::env(TOP_CHANNEL_MAX)
set hash_x $::env(TOP_HASH_INSET)
set west_x [floor_to [expr {$hash_x + $hash_w + $channel_max}] $step]
set east_x [ceil_to [expr {$die_w - $channel_max - $slice_w}] $step]
set spine [expr {$die_h - 2 * $slice_h}]
set arm [expr {$east_x - $west_x - $slice_w}]
set channels [list [expr {$west_x - $hash_x - $hash_w}] [expr {$die_w - $east_x - $slice_w}]]
puts "Top floorplan: die $die_w x $die_h, channels [join [lmap c $channels {format %.3f $c}] {, }],\
  horizontal arm [format %.3f $spine], vertical arm [format %.3f $arm]"
foreach width $channels {
  if {$width < 0 || $width > $channel_max + 1e-6} {
    utl::error FLW 702 "partitions of $hash_w x $hash_h and $slice_w x $slice_h leave a channel of $width um,\
      outside 0 to $channel_max um: the die in config.mk must follow their outlines"
  }
}
if {$arm < 0} {
  utl::error FLW 704 "the die leaves no vertical arm between the slice columns"
}
if {$hash_h > $die_h || $spine < $sram_h} {
  utl::error FLW 703 "partitions do not leave the spine ($spine um) room for the replay SRAMs ($sram_h um)"
}

# HASH STRIP JUST INSIDE THE WEST EDGE
set hash_y [snap [expr {($die_h - $hash_h) / 2}] $row_h]
place_macro -macro_name [$hash getName] -location [list $hash_x $hash_y] -orientation R0

# SLICES ABOVE AND BELOW THE HORIZONTAL ARM
# Slices 2 and 3 are mirrored about the x axis, so that the edge carrying
# the dispatch and result pins faces the horizontal arm in all four. With
# TOP_EAST_COLUMN_MIRROR the east column is mirrored about the y axis too,
# so that its result pins face the vertical arm as the west column's do.
set north_y [expr {$die_h - $slice_h}]
if {[info exists ::env(TOP_EAST_COLUMN_MIRROR)] && $::env(TOP_EAST_COLUMN_MIRROR)} {
  set east_north MY
  set east_south R180
} else {
  set east_north R0
  set east_south MX
}
set places [list \
  [list $west_x $north_y R0] [list $east_x $north_y $east_north] \
  [list $west_x 0 MX] [list $east_x 0 $east_south]]
foreach inst $slices place $places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# REPLAY SRAMS AT THE WEST END OF THE SPINE
# The left one is mirrored (MY), so both pin edges face the tracker in the
# gap between them. Turning them by 90 degrees would put 515 M4 pins on a
# horizontal edge, which M4 cannot leave.
set sram_y [snap [expr {$slice_h + ($spine - $sram_h) / 2}] $row_h]
set left_x $west_x
set right_x [snap [expr {$left_x + $sram_w + $::env(TOP_TRACKER_GAP)}] $site_w]
place_macro -macro_name [[lindex $replay 0] getName] -location [list $left_x $sram_y] -orientation MY
place_macro -macro_name [[lindex $replay 1] getName] -location [list $right_x $sram_y] -orientation R0

foreach inst [concat $hash $slices $replay] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-12s %-16s %4s  %8.3f %8.3f  %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ROUTING BLOCKAGES OVER THE PARTITIONS
# The top routes over a partition on M7 only. The blockage stops 1 um inside
# the outline so that the partition's edge pins stay reachable.
set inset [expr {round(1.0 * $dbu)}]
foreach inst [concat $hash $slices] {
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}
