# PIN PLACEMENT HELPERS
# Ports are found by name pattern and laid along one die edge, evenly spread
# over a span and snapped to the layer's tracks. place_pin fixes each pin, so
# the flow's own pin placer leaves them where they are.

proc ports_matching { patterns } {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set type [$bterm getSigType]
      if { $type == "POWER" || $type == "GROUND" } {
        continue
      }
      if { [string match $pattern $name] && [lsearch -exact $found $name] < 0 } {
        lappend group $name
      }
    }
    lappend found {*}[lsort -command compare_bits $group]
  }
  return $found
}

# Bus bits sort by name, then by index.
proc compare_bits { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> a_name a_bit
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> b_name b_bit
  set order [string compare $a_name $b_name]
  if { $order != 0 } {
    return $order
  }
  if { $a_bit == "" } { set a_bit -1 }
  if { $b_bit == "" } { set b_bit -1 }
  return [expr { $a_bit - $b_bit }]
}

proc layer_tracks { layer_name } {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  if { [$tech_layer getDirection] == "HORIZONTAL" } {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  return [list [expr { double($origin) / $dbu }] [expr { double($step) / $dbu }]]
}

# Lays pins from one end of the span to the other: along x on the south and
# north edges, along y on the west and east edges.
proc spread_pins { names edge layer_name from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [layer_tracks $layer_name] origin step
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set pitch [expr { $count > 1 ? ($to - $from) / ($count - 1) : 0.0 }]
  if { $count > 1 && $pitch < $step } {
    error "pins: $count pins do not fit between $from and $to um on $layer_name"
  }
  set last -1
  set index 0
  foreach name $names {
    set track [expr { round(($from + $index * $pitch - $origin) / $step) }]
    if { $track <= $last } {
      set track [expr { $last + 1 }]
    }
    set last $track
    set along [expr { $origin + $track * $step }]
    switch $edge {
      south { set location [list $along [expr { double([$die yMin]) / $dbu }]] }
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
      west { set location [list [expr { double([$die xMin]) / $dbu }] $along] }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

proc check_all_pins_placed { } {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
      lappend unplaced [$bterm getName]
    }
  }
  if { [llength $unplaced] > 0 } {
    error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
  }
}
