# DISPATCH CREDIT ON THE ROUTED SLICE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $out $reports

proc inventory { } {
  set result [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    dict set result [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $result
}

# Cells added, resized, moved and removed against the base.
proc report_changes { file } {
  set added 0
  set resized 0
  set moved 0
  set removed 0
  set now [inventory]
  dict for { name place } $now {
    if { ![dict exists $::base $name] } {
      incr added
      continue
    }
    lassign [dict get $::base $name] master x y
    if { [lindex $place 0] ne $master } { incr resized }
    if { [lindex $place 1] != $x || [lindex $place 2] != $y } { incr moved }
  }
  dict for { name place } $::base {
    if { ![dict exists $now $name] } { incr removed }
  }
  set channel [open $file a]
  puts $channel "cells added $added resized $resized moved $moved removed $removed"
  close $channel
  puts "eco: cells added $added resized $resized moved $moved removed $removed"
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_sink { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "BLOCK" || [regexp {^(SDF|ICG)} [$master getName]] }]
}

remove_fillers
set base [inventory]

# BUFFER TREES OF THE BASE
# The chain of buffers and delay cells in front of each input of a register,
# clock gate or SRAM is recorded, since taking in the new netlist removes
# those whose signal has changed, the hold cells in front of the SRAMs' write
# data among them. They are put back where their pins still take one signal.
set chains [dict create]
foreach inst [$block getInsts] {
  if { ![is_sink $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set chain {}
    set driver [driver_of $net]
    while { $driver != "NULL" && [is_buffer $driver] } {
      set input [[$driver findITerm A] getNet]
      lappend chain [list [$driver getName] [[$driver getMaster] getName] \
        {*}[$driver getLocation] [$driver getOrient] [$input getName] [$net getName]]
      set net $input
      set driver [driver_of $net]
    }
    if { [llength $chain] > 0 } {
      dict set chains [list [$inst getName] [[$iterm getMTerm] getName]] $chain
    }
  }
}

# NEW NETLIST
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(ECO_NETLIST_TCL)

# TREES PUT BACK
# A chain is put back when all of its cells are gone and the pin takes the
# same signal as every other pin behind the chain's first cell.
set roots [dict create]
dict for { key chain } $chains {
  lassign $key inst_name pin_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    continue
  }
  set gone 1
  foreach link $chain {
    if { [$block findInst [lindex $link 0]] != "NULL" } {
      set gone 0
    }
  }
  if { !$gone } {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  set root [lindex $chain end 0]
  if { [dict exists $roots $root] && [dict get $roots $root] ne [$net getName] } {
    dict set roots $root ""
  } elseif { ![dict exists $roots $root] } {
    dict set roots $root [$net getName]
  }
}

set restored 0
dict for { key chain } $chains {
  lassign $key inst_name pin_name
  set root [lindex $chain end 0]
  if { ![dict exists $roots $root] || [dict get $roots $root] eq "" } {
    continue
  }
  set signal [$block findNet [dict get $roots $root]]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set previous ""
  foreach link [lreverse $chain] {
    lassign $link name master x y orient input output
    set buffer [$block findInst $name]
    if { $buffer == "NULL" } {
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      $buffer setOrient $orient
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output_net [$block findNet $output]
      if { $output_net == "NULL" || [driver_of $output_net] != "NULL" } {
        set output_net [odb::dbNet_create $block "eco_tree_$name"]
      }
      [$buffer findITerm A] connect [expr { $previous eq "" ? $signal : $previous }]
      [$buffer findITerm Y] connect $output_net
      incr restored
    }
    set previous [[$buffer findITerm Y] getNet]
  }
  $iterm disconnect
  $iterm connect $previous
}
puts "eco: buffers put back in front of register and SRAM pins: $restored"

# NEW FLOPS
# Each new flop joins the leaf of the clock tree that clocks the
# nearest of the queue's ready registers, so that the tree gets no new
# buffer.
set ready_registers [get_cells {u_queue.dispatch_ready* u_queue.ready_before*}]
set register_insts {}
foreach cell $ready_registers {
  set inst [$block findInst [get_full_name $cell]]
  if { [dict exists $base [$inst getName]] } {
    lappend register_insts $inst
  }
}
set new_flops {}
foreach inst [$block getInsts] {
  if { ![dict exists $base [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    lappend new_flops $inst
  }
}

# PLACEMENT
# Cells of the base are locked at their places while new and resized cells
# are legalized. Repair may have nudged a few of them.
proc legalize { } {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::base $name] || [lindex [dict get $::base $name] 0] ne [[$inst getMaster] getName] } {
      continue
    }
    lassign [dict get $::base $name] master x y
    if { ![$inst isFixed] } {
      $inst setLocation $x $y
    }
    dict set statuses $name [$inst getPlacementStatus]
    if { ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for { name status } $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
}

legalize

foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach register $register_insts {
    lassign [$register getLocation] register_x register_y
    set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $register
      set best_distance $distance
    }
  }
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect [[$best findITerm CLK] getNet]
}
puts "eco: new flops on the clock leaves of the ready registers: [llength $new_flops]"

# SCAN CHAINS
# The netlist puts every new flop into the anchor's chain. Each is taken out
# and stitched in just ahead of the nearest flop of the chain that it joins,
# so the chains stay within one flop of each other, and a flop goes to the
# chain whose nearest flop lies closest while the others can still be made
# even. Repair may have put buffers, delay cells and inverter pairs on a
# scan path, so a link is followed through them.
proc scan_hop { net } {
  set front {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend front [list $iterm $iterm]
    }
  }
  for { set depth 0 } { $depth < 8 && [llength $front] > 0 } { incr depth } {
    set next {}
    foreach item $front {
      lassign $item hop iterm
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" && [string match SDF* [[$inst getMaster] getName]] } {
        return [list $hop $inst]
      }
      if { $pin ne "A" || ![regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      foreach load [$output getITerms] {
        if { [$load isInputSignal] } {
          lappend next [list $hop $load]
        }
      }
    }
    set front $next
  }
  return {}
}

proc scan_chains { } {
  set chains {}
  for { set index 0 } { [set port [$::block findBTerm "scan_in\[$index\]"]] != "NULL" } { incr index } {
    set flops {}
    set net [$port getNet]
    while { [set link [scan_hop $net]] ne {} } {
      set flop [lindex $link 1]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

set chains [scan_chains]
set is_new [dict create]
foreach flop $new_flops {
  dict set is_new [$flop getName] 1
}
set lengths {}
set host -1
set total [llength $new_flops]
foreach flops $chains {
  set count 0
  foreach flop $flops {
    if { ![dict exists $is_new [$flop getName]] } {
      incr count
    } elseif { $host < 0 } {
      set host [llength $lengths]
    }
  }
  lappend lengths $count
  incr total $count
}
puts "eco: scan chains before the new flops are spread: [lmap flops $chains { llength $flops }]"

set rerouted_scan {}
if { $host >= 0 } {
  # The new flops stand as one run in the host chain. The flop or port
  # behind the run is joined to the net ahead of it.
  set run {}
  foreach flop [lindex $chains $host] {
    if { [dict exists $is_new [$flop getName]] } {
      lappend run $flop
    }
  }
  set ahead [[[lindex $run 0] findITerm SI] getNet]
  set link [scan_hop [[[lindex $run end] findITerm QN] getNet]]
  if { $link eq {} } {
    utl::error ECO 11 "the new flops end their scan chain"
  }
  set hop [lindex $link 0]
  lappend rerouted_scan [$hop getNet] $ahead
  $hop disconnect
  $hop connect $ahead

  # Every chain ends with its even share, and the spare flops go to the
  # chains nearest the new flops. New flops then fill the shares, the
  # shortest distances first.
  set centre_x 0
  set centre_y 0
  foreach flop $new_flops {
    lassign [$flop getLocation] x y
    incr centre_x $x
    incr centre_y $y
  }
  set centre_x [expr { $centre_x / [llength $new_flops] }]
  set centre_y [expr { $centre_y / [llength $new_flops] }]
  proc nearest { flops x y } {
    set best {}
    foreach flop $flops {
      if { [dict exists $::is_new [$flop getName]] } {
        continue
      }
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $best eq {} || $distance < [lindex $best 1] } {
        set best [list $flop $distance]
      }
    }
    return $best
  }
  set count [llength $lengths]
  set low [expr { $total / $count }]
  set spare [expr { $total % $count }]
  set order [lsort -integer -index 1 [lmap index [lsearch -all $lengths *] {
    list $index [lindex [nearest [lindex $chains $index] $centre_x $centre_y] 1]
  }]]
  set share [lrepeat $count 0]
  foreach item $order {
    set index [lindex $item 0]
    set target [expr { $low + ($spare > 0 ? 1 : 0) }]
    incr spare -1
    lset share $index [expr { max(0, $target - [lindex $lengths $index]) }]
  }
  set pairs {}
  foreach flop $new_flops {
    lassign [$flop getLocation] x y
    for { set index 0 } { $index < $count } { incr index } {
      lappend pairs [list $flop $index [lindex [nearest [lindex $chains $index] $x $y] 1]]
    }
  }
  set joins [dict create]
  set placed [dict create]
  foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair flop index distance
    if { [dict exists $placed $flop] || [lindex $share $index] == 0 } {
      continue
    }
    dict set placed $flop 1
    dict lappend joins $index $flop
    lset share $index [expr { [lindex $share $index] - 1 }]
  }
  if { [dict size $placed] != [llength $new_flops] } {
    utl::error ECO 12 "the chains' shares take [dict size $placed] of [llength $new_flops] new flops"
  }

  # The flops that join one chain go in as one run, ahead of the chain's
  # flop nearest to them.
  dict for { index run } $joins {
    set x 0
    set y 0
    foreach flop $run {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    lassign [nearest [lindex $chains $index] [expr { $x / [llength $run] }] [expr { $y / [llength $run] }]] behind distance
    set scan_in [$behind findITerm SI]
    foreach flop [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $run] {
      set input [$scan_in getNet]
      set output [[$flop findITerm QN] getNet]
      lappend rerouted_scan $input $output [[$flop findITerm SI] getNet]
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $input
      $scan_in disconnect
      $scan_in connect $output
      lset lengths $index [expr { [lindex $lengths $index] + 1 }]
    }
    puts "eco: [llength $run] new flops join scan chain $index ahead of [$behind getName], [expr { $distance / 1000.0 }] um from their centre"
  }
  foreach net [lsort -unique $rerouted_scan] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: scan chains: [lmap flops [scan_chains] { llength $flops }]"

proc report_stage { file } {
  set ready [get_cells {u_queue.dispatch_ready* u_queue.ready_before* u_queue.ready_older* u_queue.left_before*}]
  report_checks -path_delay max -to $ready -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $file
  report_checks -path_delay max -from [get_ports dispatch_*] -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay min -from [get_ports dispatch_*] -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_changes $file
}

estimate_parasitics -placement
report_stage $reports/eco_placed.rpt

# TIMING REPAIR
# The new gates come at their smallest size, and the cells of the base that
# drive them now drive more. Only these two kinds of cell are repaired, and
# every other cell of the base is held as it is.
set changed [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $base [$inst getName]] } {
    continue
  }
  dict set changed [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if { $driver != "NULL" && ![$driver isFixed] && ![string match *clk* [$driver getName]] } {
      dict set changed [$driver getName] 1
    }
  }
}
set_dont_touch [get_cells -quiet *]
unset_dont_touch [get_cells [dict keys $changed]]
repair_design
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 5
unset_dont_touch [get_cells -quiet *]
legalize
estimate_parasitics -placement
report_stage $reports/eco_repaired.rpt

# ROUTING
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
report_changes $reports/eco_routed.rpt

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
