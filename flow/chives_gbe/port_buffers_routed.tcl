# INPUT PORT BUFFERS ON THE ROUTED TOP
# Setup repair at placement rebuffered the scan inputs next to the slices'
# pins, 160 um from their ports, and the port buffer of scan_en stayed an
# x2 cell under a 130 um net. Both broke the slew limit at sign-off. After
# the last repair, every input port that does not abut a partition pin gets
# a strong buffer beside it: a small one there is swapped for it, and a port
# whose first cell is far away or no buffer gets a new one, with a repeater
# on the way to a far load. The touched nets
# are routed again, with every other cell held in place.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set near [expr {20 * $units}]
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set strong_lvt [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1

set changed_nets {}
set changed_insts {}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] isBlock]} {
    continue
  }
  # The ingress buffers, on the ports placed at partition pins, keep their
  # LVT x2 cell, whose delay the ingress window counts on.
  if {[$bterm getFirstPinPlacementStatus] in {FIRM FIXED LOCKED}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set first [lindex $iterms 0]
  set inst [$first getInst]
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {abs($inst_x - $port_x) + abs($inst_y - $port_y)}]
  set master [[$inst getMaster] getName]

  if {[llength $iterms] == 1 && [string match BUF* $master] && $distance <= $near} {
    set swap $strong
    if {[string match *_L $master]} {
      set swap $strong_lvt
    }
    if {$master ne [$swap getName]} {
      $inst setDoNotTouch 0
      $inst swapMaster $swap
      $inst setDoNotTouch 1
      lappend changed_insts $inst
      lappend changed_nets $net [[$inst findITerm Y] getNet]
      puts "Port [$bterm getName]: $master swapped for [$swap getName]"
    }
    continue
  }

  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block $strong "port_buffer_$index"]
  set output [odb::dbNet_create $block "port_buffer_net_$index"]
  incr index
  foreach iterm $iterms {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x [expr {min(max($port_x, $core_x0), $core_x1 - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($port_y, $core_y0), $core_y1 - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend changed_insts $buffer
  lappend changed_nets $net $output
  puts [format "Port %s: new buffer, its first cell %s was %.1f um away" \
    [$bterm getName] [$inst getName] [expr {double($distance) / $units}]]

  # A load over 60 um away gets a repeater halfway, since the wire alone
  # broke the slew limit at 160 um behind an x12 buffer.
  if {$distance > 3 * $near} {
    set repeater [odb::dbInst_create $block $strong "port_repeater_$index"]
    set far [odb::dbNet_create $block "port_repeater_net_$index"]
    foreach iterm $iterms {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $far
      $load setDoNotTouch $kept
    }
    [$repeater findITerm A] connect $output
    [$repeater findITerm Y] connect $far
    $repeater setLocation [expr {($x + $inst_x) / 2}] [expr {($y + $inst_y) / 2}]
    $repeater setPlacementStatus PLACED
    lappend changed_insts $repeater
    lappend changed_nets $far
  }
}

if {[llength $changed_insts] > 0} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $changed_nets] {
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
puts "Input port buffers changed or added: [llength $changed_insts]"
