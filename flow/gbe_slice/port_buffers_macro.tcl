# PORT BUFFERS OF PINS UNDER A MACRO
# buffer_ports puts each buffer at its pin. Under the directory there are no
# rows, so legalization had piled about 190 of them into the bottom rows on
# either side of it, and every such net crossed the directory's side edge
# twice near the south edge, where global routing overflowed. Each of these
# buffers is moved out to the side of the macro that faces its own loads (or
# driver), and the buffers of one side are spread along it in pin order, so
# that their wires over the macro do not cross.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(1.4 * $dbu) }]    ;# rows stop 1.08 um clear of a macro
set pitch [expr { round(0.54 * $dbu) }]  ;# two rows
set reach [expr { round(2.0 * $dbu) }]   ;# a pin this close to a macro is under it
set foot [expr { round(3.0 * $dbu) }]
set corner [expr { round(2.0 * $dbu) }]

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Mean place of the pins on the net that do not belong to the buffer.
proc far_end { buffer net } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $buffer } {
      continue
    }
    lassign [box_centre [[$iterm getInst] getBBox]] pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

# BUFFERS UNDER A MACRO, BY SIDE
set sides [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  foreach macro $macros {
    set box [$macro getBBox]
    if { $pin_x < [$box xMin] || $pin_x > [$box xMax] \
           || $pin_y < [$box yMin] - $reach || $pin_y > [$box yMax] + $reach } {
      continue
    }
    set other [[$buffer findITerm [expr { [$bterm getIoType] == "INPUT" ? "Y" : "A" }]] getNet]
    set end [far_end $buffer $other]
    if { $end == {} } {
      break
    }
    lassign $end end_x end_y
    set to_west [expr { $end_x < [$box xMin] ? [$box xMin] - $end_x : 0 }]
    set to_east [expr { $end_x > [$box xMax] ? $end_x - [$box xMax] : 0 }]
    set to_north [expr { $end_y > [$box yMax] ? $end_y - [$box yMax] : 0 }]
    if { $to_north >= $to_west && $to_north >= $to_east } {
      set side north
    } elseif { $to_west >= $to_east } {
      set side west
    } else {
      set side east
    }
    dict lappend sides [list [$macro getName] $side] [list $buffer $pin_x]
    break
  }
}

# NEW PLACES
# North of the macro a buffer stands above its own pin, kept 2 um clear of
# the corners where the macro's own top pins leave. On a flank the buffer of
# the pin nearest the flank takes the lowest place and the others follow
# upwards two rows apart, from 3 um above the macro's foot, so that their
# wires leave the narrow strip between the macro and the die edge to the
# tracks over the macro.
set moved 0
dict for { key entries } $sides {
  lassign $key macro_name side
  set box [[$block findInst $macro_name] getBBox]
  if { $side == "east" } {
    set entries [lsort -integer -decreasing -index 1 $entries]
  } else {
    set entries [lsort -integer -increasing -index 1 $entries]
  }
  set y [expr { [$box yMin] + $halo + $foot }]
  foreach entry $entries {
    lassign $entry buffer pin_x
    set width [[$buffer getMaster] getWidth]
    switch $side {
      north {
        set place_x [expr { max([$box xMin] + $corner, min([$box xMax] - $corner, $pin_x)) - $width / 2 }]
        set place_y [expr { [$box yMax] + $halo }]
      }
      west {
        set place_x [expr { [$box xMin] - $halo - $width }]
        set place_y $y
      }
      east {
        set place_x [expr { [$box xMax] + $halo }]
        set place_y $y
      }
    }
    $buffer setLocation $place_x $place_y
    set y [expr { $y + $pitch }]
    incr moved
  }
  puts "Port buffers under $macro_name moved to its $side side: [llength $entries]"
}
puts "Port buffers moved out from under macros: $moved"
