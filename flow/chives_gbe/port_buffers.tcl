# PORT BUFFERS
# The ingress ports run straight to the hash partition's pins beside them,
# whose own input registers sit at the edge, so they keep no buffer of the
# top. Every other port gets one.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set ingress_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend ingress_buffers [$inst getName]
    }
  }
}
if {[llength $ingress_buffers] > 0} {
  remove_buffers [get_cells $ingress_buffers]
}
puts "Port buffers: [llength $ingress_buffers] taken off the ingress ports"
estimate_parasitics -placement
