# INGRESS HOLD ON THE ROUTED TOP
# The tree's nets lie 30 to 50 ps apart, so the hash partition's clock pin
# lands up to 30 ps off its aim, and the top alone read the ingress hold at
# +0.2 ps at FF on one layout and -4.5 ps of flat setup on the next. The
# wire from each ingress port buffer to its partition pin is kept from every
# repair until the tree is routed, and opened here to the repair on extracted
# wires, which then adds the hold that the layout's own clock offset needs in
# the strip of rows beside the pins.
set block [ord::get_db_block]
set opened {}
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
    continue
  }
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] eq "NULL" || [[[lindex $iterms 0] getInst] isBlock]} {
    continue
  }
  foreach pin [[[lindex $iterms 0] getInst] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getInst] isBlock]} {
        lappend opened [$net getName]
        break
      }
    }
  }
}
if {[llength $opened] > 0} {
  unset_dont_touch [get_nets $opened]
}
puts "Ingress nets opened to the routed repair: [llength $opened]"
