# PARTITION OUTLINES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set hash {}
set slices {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    gbe_hash { set hash $inst }
    gbe_slice { lappend slices $inst }
  }
}
set die [$block getDieArea]
set middle [um [expr {[$die xMax] / 2}]]
set hash_east [um [[$hash getBBox] xMax]]
set west_column [um [$die xMax]]
set column_gap_low 0
set column_gap_high [um [$die xMax]]
set spine_low 0
set spine_high [um [$die yMax]]
foreach inst $slices {
  set box [$inst getBBox]
  if {[um [$box xMin]] < $middle} {
    set west_column [expr {min($west_column, [um [$box xMin]])}]
    set column_gap_low [expr {max($column_gap_low, [um [$box xMax]])}]
  } else {
    set column_gap_high [expr {min($column_gap_high, [um [$box xMin]])}]
  }
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [um [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [um [$box yMin]])}]
  }
}

# PORTS BY INTERFACE
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
proc ports_like {ports pattern} { lsearch -all -inline -glob $ports $pattern }
set ingress [ports_like $ports in_*]
set egress [ports_like $ports out_*]
set ring [ports_like $ports ring_*]
set ring [lsearch -all -inline -not -exact $ring ring_clk]
set ring [lsearch -all -inline -not -exact $ring ring_rst_n]
set clocks {clk rst_n ring_clk ring_rst_n}
set scan [ports_like $ports scan_*]
set placed [concat $ingress $egress $ring $clocks $scan]
foreach port $ports {
  if {$port ni $placed} {
    utl::error FLW 711 "port $port belongs to no pin group"
  }
}

# INGRESS AGAINST THE HASH STRIP
# Each ingress pin sits on the west edge at the height and on the layer of the
# hash partition's pin of the same name, so that the two meet without a
# detour.
foreach port $ingress {
  set iterm [$hash findITerm $port]
  if {$iterm eq "NULL"} {
    utl::error FLW 712 "hash partition has no pin $port"
  }
  set box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# EGRESS ON THE EAST EDGE BESIDE THE SPINE
set low [expr {$spine_low - 20}]
set high [expr {$spine_high + 20}]
set_io_pin_constraint -pin_names $egress -region right:$low-$high

# RING AT THE NORTH WEST CORNER
# The ring pins use the channel between the hash strip and the west slice
# column, which leads down to the ring node at the west end of the spine.
set_io_pin_constraint -pin_names $ring \
  -region top:[expr {$hash_east + 1}]-[expr {$west_column - 1}]

# CLOCKS AND RESETS AT THE NORTH EDGE CENTRE
# They enter the channel between the slice columns, which the clock follows
# down to the spine.
set_io_pin_constraint -pin_names $clocks \
  -region top:[expr {$column_gap_low + 1}]-[expr {$column_gap_high - 1}]

# SCAN ON THE SOUTH EDGE
set_io_pin_constraint -pin_names $scan \
  -region bottom:[expr {$column_gap_low + 1}]-[expr {$column_gap_high - 1}]
