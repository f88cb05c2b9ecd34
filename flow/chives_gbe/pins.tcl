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
  if {[$box yMin] < [$die yMax] / 2} {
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

# PINS AGAINST PARTITION PINS NEAR THE DIE EDGE
# A port wired to a single partition pin that lies within the hash strip's
# inset of the die edge (and 1 um more) is placed on the die edge at that
# pin's height and on its layer, so that its port buffer and wire run
# straight to it. The ingress ports meet the hash partition so. A partition
# pin there with other loads on its net cannot be reached at all and is
# reported.
set reach [expr {round(($::env(TOP_HASH_INSET) + 1.0) * $dbu)}]
set abutted {}
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![$inst isBlock] || [[$inst getMaster] getName] ni {gbe_hash gbe_slice}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] > [$die xMin] + $reach && [$box yMin] > [$die yMin] + $reach &&
        [$box xMax] < [$die xMax] - $reach && [$box yMax] < [$die yMax] - $reach} {
      continue
    }
    if {[llength $iterms] > 1} {
      utl::warn FLW 713 "[$inst getName]/[[$iterm getMTerm] getName] lies on the die edge\
        but shares its net with [expr {[llength $iterms] - 1}] other pins"
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend abutted $port
  }
}
foreach port $ingress {
  if {$port ni $abutted} {
    utl::error FLW 712 "ingress port $port does not meet a hash partition pin on the west edge"
  }
}
proc free_of {group placed} {
  set free {}
  foreach port $group {
    if {$port ni $placed} {
      lappend free $port
    }
  }
  return $free
}
set egress [free_of $egress $abutted]
set ring [free_of $ring $abutted]
set clocks [free_of $clocks $abutted]
set scan [free_of $scan $abutted]

# EGRESS ON THE EAST EDGE BESIDE THE SPINE
set low [expr {$spine_low - 20}]
set high [expr {$spine_high + 20}]
set_io_pin_constraint -pin_names $egress -region right:$low-$high

# RING AT THE NORTH WEST CORNER
# The ring pins use the channel between the hash strip and the west slice
# column, which leads down to the ring node at the west end of the spine.
set_io_pin_constraint -pin_names $ring \
  -region top:[expr {$hash_east + 1}]-[expr {$west_column - 1}]

# CLOCKS AND RESETS AT THE NORTH END OF THE VERTICAL ARM
# They enter within 5 um of the arm's centre line, which the clock follows
# down to the centre of the spine.
set arm_middle [expr {($column_gap_low + $column_gap_high) / 2}]
set_io_pin_constraint -pin_names $clocks \
  -region top:[expr {$arm_middle - 5}]-[expr {$arm_middle + 5}]

# SCAN AT THE SOUTH END OF THE VERTICAL ARM
set_io_pin_constraint -pin_names $scan \
  -region bottom:[expr {$arm_middle - 5}]-[expr {$arm_middle + 5}]
