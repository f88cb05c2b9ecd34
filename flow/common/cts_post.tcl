# OUTPUT PORT BUFFERS
# Scan outputs are stitched after the flow has buffered the ports, so a chain
# can end straight on its port. Every output that switches and is not driven
# by a buffer of its own gets one, placed at the pin.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" } {
    continue
  }

  # A constant output needs no buffer, but ports that share one tie cell
  # are joined outside the partition, so each gets a tie cell of its own.
  if { [string match TIE* [[$driver getMaster] getName]] } {
    if { [llength [$net getBTerms]] > 1 && [lindex [$net getBTerms] 0] != $bterm } {
      set tie [odb::dbInst_create $block [$driver getMaster] "port_tie_$index"]
      set port_net [odb::dbNet_create $block "port_net_$index"]
      $bterm disconnect
      $bterm connect $port_net
      foreach iterm [$tie getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $port_net
        }
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      $tie setLocation [$box xMin] [$box yMin]
      $tie setPlacementStatus PLACED
      incr index
    }
    continue
  }
  if { [string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1 } {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$index"]
  set port_net [odb::dbNet_create $block "port_net_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [$bterm getName] buffered by port_buffer_$index"
  incr index
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own, next to its clock pin, on the net
# of its clock that feeds leaf buffers and passes nearest to the pin. The
# SRAM is then clocked as the flops of a leaf, and the long way to a pin that
# has no flops around it is taken by the stronger net one level up.
set block [ord::get_db_block]

proc is_flop { inst } {
  return [string match "SDF*" [[$inst getMaster] getName]]
}

# Nets of the tree under root, through buffers only, that drive the input of
# a buffer whose own net clocks flops.
proc leaf_parent_nets { root } {
  set parents {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] != "INPUT" || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      lappend pending $output
      foreach load [$output getITerms] {
        if { [$load getIoType] == "INPUT" && [is_flop [$load getInst]] } {
          if { [lsearch -exact $parents $net] < 0 } {
            lappend parents $net
          }
          break
        }
      }
    }
  }
  return $parents
}

proc net_distance { net x y } {
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      continue
    }
    set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
    if { $nearest == {} || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}

set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach net [leaf_parent_nets [$block findNet $root_name]] {
    set distance [net_distance $net $pin_x $pin_y]
    if { $distance != {} && ($best == "NULL" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "cts: no leaf buffer of $root_name for $inst_name/$pin_name"
  }

  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
  set leaf [odb::dbNet_create $block "clknet_sram_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s behind clkbuf_sram_%d on %s, %.1f um away" $inst_name $pin_name \
    $index [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# TIMING REPAIR WITH THE TREE
# The constraints are read again now that the tree stands, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(COMMON_HOOKS)/loop_margin.tcl
bound_loop
slow_sram_reads
repair_timing_helper -setup
restore_sram_reads

# Every flop is a scan flop, so each of the 11,000 scan inputs of a slice
# needs hold repair where neighbours in a chain sit on different branches.
# The kit's delay cells take that with one cell where buffers need several,
# and the buffer cap is raised so that the repair can finish.
if {[info exists ::env(PRE_HOLD_TCL)]} {
  source $::env(PRE_HOLD_TCL)
}
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
if {$::env(HOLD_DONT_USE) ne ""} {
  set_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
}
repair_timing_helper -hold -max_buffer_percent 50
if {$::env(HOLD_DONT_USE) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
}
detailed_placement

release_loop

estimate_parasitics -placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/cts_placement_faults.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
