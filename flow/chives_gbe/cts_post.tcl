# REPLAY SRAM CLOCKS ON THE REGISTER TREE
# Each replay SRAM gets a buffer of its own beside its clock pin, a copy of
# the nearest leaf buffer of its clock and driven from the same net, so that
# it is clocked with the tracker flops around it.
set block [ord::get_db_block]

proc clocks_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_nets_of {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

set index 0
foreach entry $::replay_clock_pins {
  lassign $entry inst_name root_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest "NULL"
  set nearest_distance 0
  foreach net [tree_nets_of [$block findNet $root_name]] {
    if {![clocks_flops $net]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set leaf [$driver getInst]
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 742 "no leaf buffer of $root_name for $inst_name/clk"
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_replay_$index"]
  set net [odb::dbNet_create $block "clknet_replay_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Replay SRAM %s/clk on clkbuf_replay_%d, beside leaf %s (%.1f um away)" \
    $inst_name $index [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect
detailed_placement

# TIMING REPAIR WITH THE TREE
# The constraints are read again with the tree in place, so that the port
# budgets count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(TOP_REPAIR_SETTINGS)]} {
  source $::env(TOP_REPAIR_SETTINGS)
}
repair_timing_helper -setup

# Every flop is a scan flop, and neighbours in a chain often hang on
# different branches of the tree. The kit's delay cells mend such a hold
# miss with one cell where buffers need several.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold -max_buffer_percent 50
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_placement_faults.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
