# MACRO CHECKS
# Macros must be locked, inside the core, clear of each other and with their
# M4 pins on track. A fault stops the flow.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "LOCKED" && [$inst getPlacementStatus] != "FIRM" } {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name leaves the core"
  }
  foreach other $macros {
    if { $other == $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# pins on the M4 track grid
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
foreach inst $macros {
  set off_track 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { ($centre - $origin) % $step != 0 } {
      incr off_track
    }
  }
  if { $off_track > 0 } {
    lappend faults "[$inst getName] has $off_track pins off the M4 tracks"
  }
}

if { [llength $faults] > 0 } {
  error "macros: [join $faults {; }]"
}
puts "Macros: [llength $macros] placed legally."
