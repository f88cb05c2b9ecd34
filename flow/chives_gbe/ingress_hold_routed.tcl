# INGRESS HOLD ON THE ROUTED TOP
# The tree's nets lie 30 to 50 ps apart, so the hash partition's clock pin
# lands up to 30 ps off its aim, and the top alone read the ingress hold at
# +0.2 ps at FF. Each ingress input whose hold at its partition pin is under
# 5 ps at FF has its x2 port buffer swapped for the LVT delay cell of the
# same width (HB2xp67, 10 ps more at FF and 19 ps more at SS), and its two
# wires are routed again. Opened to the repair instead, these wires took an
# RVT delay cell of 32 ps at SS, and the flat engine missed setup by 2.6 ps.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB2xp67_ASAP7_75t_L]
set swapped 0
set changed {}
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
    continue
  }
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] isBlock]} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set output_net [[$buffer findITerm Y] getNet]
  set partition_pin {}
  foreach load [$output_net getITerms] {
    if {[[$load getInst] isBlock]} {
      set partition_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  if {$partition_pin eq {}} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins $partition_pin] -path_delay min] 0]
  if {$path eq "" || [get_property $path slack] >= 5.0} {
    continue
  }
  $buffer setDoNotTouch 0
  $buffer swapMaster $delay_cell
  $buffer setDoNotTouch 1
  lappend changed $port_net $output_net
  incr swapped
}
puts "Ingress port buffers swapped for delay cells: $swapped"

if {$swapped > 0} {
  global_route -start_incremental
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
