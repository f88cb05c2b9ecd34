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
estimate_parasitics -placement
