# PORT BUFFERS
# Ports placed on a partition pin at the die edge (the ingress ports and the
# hash partition's scan ports) run straight to that pin, so they keep no
# buffer of the top. Every other port gets one.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set edge_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend edge_buffers [$inst getName]
    }
  }
}
if {[llength $edge_buffers] > 0} {
  remove_buffers [get_cells $edge_buffers]
}
puts "Port buffers: [llength $edge_buffers] taken off the ports at partition pins"

# These nets join a port to the partition pin under it and have no room for
# a cell, since the partition covers the die edge there. Later repairs must
# not buffer them: a hold buffer on an ingress pin had to stand in the
# channel beyond the hash strip and cost its input 70 ps of setup.
set abutted_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] getInst] ne "NULL" && [[[lindex $iterms 0] getInst] isBlock]} {
    lappend abutted_nets [$net getName]
  }
}
if {[llength $abutted_nets] > 0} {
  set_dont_touch [get_nets $abutted_nets]
}
puts "Port nets kept as wired: [llength $abutted_nets]"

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
