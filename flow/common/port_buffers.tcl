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

# A level whose port delays are part of a narrow window can ask for its own
# port buffer cell.
if {[info exists ::env(PORT_BUFFER_CELL)] && $::env(PORT_BUFFER_CELL) ne ""} {
  set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  set input_buffers {}
  foreach net_name $port_nets {
    foreach iterm [[$block findNet $net_name] getITerms] {
      [$iterm getInst] swapMaster $port_master
      if {[$iterm isInputSignal]} {
        lappend input_buffers [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $input_buffers]
}
puts "Port nets kept with their buffers: [llength $port_nets]"
