# ROUTED TOP
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]

remove_fillers

# Every cell of the routed top stays where it is. Only the cells that the
# edit list adds are placed, and the others get their own status back after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental

# EDIT LIST
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error ECO 4 "edit names a missing master $name"
  }
  return $master
}

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "edit names a missing instance $inst_name"
  }
  return [$inst findITerm $pin]
}

proc net_of {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    utl::error ECO 2 "edit names a missing net $net_name"
  }
  return $net
}

set touched {}
set added {}
set leaf_of_group {}
set removed 0
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    inst {
      lassign $fields - name master
      lappend added [odb::dbInst_create $block [master_of $master] $name]
    }
    flop {
      lassign $fields - name master output siblings
      set flop [odb::dbInst_create $block [master_of $master] $name]
      lappend added $flop
      [$flop findITerm QN] connect [net_of $output]

      # The flops of one new register share the clock leaf of the sibling
      # register whose leaf drives the fewest pins, and each is stitched
      # into the scan chain just ahead of that register. Keeping a register
      # on one leaf keeps its flops, and so its logic, together.
      set group [regsub {\[.*$} $name ""]
      set best ""
      if {[dict exists $leaf_of_group $group]} {
        set best [dict get $leaf_of_group $group]
        if {[llength [[[iterm_of $best CLK] getNet] getITerms]] >= 64} {
          set best ""
        }
      }
      if {$best eq ""} {
        foreach sibling [split $siblings ","] {
          set leaf [[iterm_of $sibling CLK] getNet]
          set load [llength [$leaf getITerms]]
          if {$best eq "" || $load < $best_load} {
            set best $sibling
            set best_load $load
          }
        }
        dict set leaf_of_group $group $best
      }
      set leaf [[iterm_of $best CLK] getNet]
      [$flop findITerm CLK] connect $leaf
      [$flop findITerm SE] connect [[iterm_of $best SE] getNet]
      set scan_in [iterm_of $best SI]
      set chain [$scan_in getNet]
      [$flop findITerm SI] connect $chain
      $scan_in disconnect
      $scan_in connect [net_of $output]
      lappend touched $leaf $chain
      $flop setLocation {*}[[[iterm_of $best CLK] getInst] getLocation]
      $flop setPlacementStatus PLACED
    }
    connect {
      lassign $fields - name pin net_name
      set net [net_of $net_name]
      [iterm_of $name $pin] connect $net
      lappend touched $net
    }
    disconnect {
      lassign $fields - name pin
      set iterm [iterm_of $name $pin]
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend touched [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
close $edits

# NEW CELLS PLACED
# Each new flop starts on its clock sibling. The new gates then settle at
# the mean position of the cells that they connect to, repeated until the
# cones stand between their sources and their flops, and legalization puts
# them on the nearest free sites. Scan and clock pins and wide nets are left
# out, since their far ends would pull the cells away from their logic.
set neighbours {}
foreach inst $added {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {SI SE}} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours $inst $others
}

set gates {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend gates $inst
    set position($inst) {}
  } else {
    set position($inst) [$inst getLocation]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[info exists position($other)]} {
        set point $position($other)
      } else {
        set point [$other getLocation]
      }
      if {$point eq {}} {
        continue
      }
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $gates {
  if {$position($inst) eq {}} {
    utl::error ECO 3 "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {int([lindex $position($inst) 0])}] [expr {int([lindex $position($inst) 1])}]
  $inst setPlacementStatus PLACED
}

global_connect
detailed_placement

# SETUP REPAIR OF THE NEW CELLS
# The copied gates come at the drive and threshold voltage that synthesis
# chose for ideal wires. The repair may only size them and change their
# threshold voltage, and every cell of the routed top is kept from it, so
# that it adds, moves and resizes none of them. The flow's list of unused
# cells holds, less the scan flops, which the new flops already are.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {![string match SDF* $pattern]} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use
estimate_parasitics -placement
repair_timing -setup -sequence {size vt_swap} -setup_margin 20
detailed_placement
check_placement -verbose
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $added] cells added, $removed removed, $rerouted nets to reroute"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING
# The report names the worst paths through the new cells, read on this
# session's own extraction. Sign-off times the written layout in its place.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min
set new_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set new_pins [get_pins -quiet $new_pins]
puts "ECO: [llength $new_pins] input pins of new cells timed"
foreach delay {max min} {
  if {[catch {report_checks -through $new_pins -path_delay $delay -group_path_count 5 -format end} message]} {
    puts "ECO: no $delay report through the new cells: $message"
  }
}
