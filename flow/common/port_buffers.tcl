# PORT BUFFERS
# Every port gets a buffer of its own, which sign-off asks for. Repair later
# took the buffer of the slice's dispatch_valid away and drove a clock gate's
# enable straight from the port, so each port net is kept as it is from here
# on. The buffers themselves may still be resized.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  if {[string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
puts "Port nets kept with their buffers: [llength $port_nets]"
