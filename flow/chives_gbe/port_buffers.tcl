# PORT BUFFERS
# Every port gets a buffer of its own, which sign-off asks for. The ports
# placed on a partition pin (the ingress ports on the hash partition's west
# pins) have theirs in the strip of rows between the die edge and the
# partition, on the pin's own row. Their delay at SS and FF is part of the
# narrow ingress window, so they are LVT cells, whose delay changes less
# between the corners, and later repairs may not resize or move them.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set edge_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set edge_buffers {}
set edge_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster $edge_master
    $inst setLocation $pin_x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend edge_buffers [$inst getName]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] || [$pin isOutputSignal]} {
        lappend edge_nets [[$pin getNet] getName]
      }
    }
  }
}
if {[llength $edge_buffers] > 0} {
  set_dont_touch [get_cells $edge_buffers]
  set_dont_touch [get_nets $edge_nets]
}
puts "Port buffers at partition pins: [llength $edge_buffers], on [llength $edge_nets] nets kept as wired"
set abutted_nets $edge_nets

# Every other port keeps its own buffer, which sign-off asks for. Setup
# repair had taken the buffer off out_tready and hung a gate beside the
# buffer of ring_in_data[5], so each buffer and its port net are kept as
# they are. Clock ports, whose nets the tree builder takes, are left out.
set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net getName] in $abutted_nets} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend port_buffers [$inst getName]
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets $port_nets]
puts "Port buffers kept: [llength $port_buffers]"
estimate_parasitics -placement
