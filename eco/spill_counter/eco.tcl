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

# The database keeps the brackets of a flattened register's name escaped
# (u_status.copy\[82\]$_DFF_P_), as the flow's netlist reader stores them,
# while the edits name registers as the netlist prints them. A new cell takes
# the database's form, so that its pins match the extracted parasitics and
# the routed netlist, and a lookup tries both forms.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $inst_name]]
  }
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
set equals [dict create]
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
      lappend added [odb::dbInst_create $block [master_of $master] [db_name $name]]
    }
    flop {
      lassign $fields - name master output siblings
      set flop [odb::dbInst_create $block [master_of $master] [db_name $name]]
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
    equal {
      dict set equals [lindex $fields 1] [split [lindex $fields 2] ","]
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
# Each new flop starts on its clock sibling. Each new gate then moves to the
# median of the centres of its nets, each net's centre taken over its other
# cells, repeated until the cones stand between their sources and their
# flops, and legalization puts them on the nearest free sites. The median
# keeps a gate beside the cluster that most of its nets come from, so a
# gate whose inputs all come from one far unit sends one wire across the
# spine and not one for each input. Scan and clock pins and wide nets are
# left out, since their far ends would pull the cells away from their logic.
set neighbours {}
foreach inst $added {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {SI SE}} {
        lappend others [$other getInst]
      }
    }
    if {[llength $others] > 0} {
      lappend nets $others
    }
  }
  dict set neighbours $inst $nets
}

proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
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
    set centres_x {}
    set centres_y {}
    foreach others [dict get $neighbours $inst] {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other $others {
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
        lappend centres_x [expr {$sum_x / $count}]
        lappend centres_y [expr {$sum_y / $count}]
      }
    }
    if {[llength $centres_x] > 0} {
      set position($inst) [list [median $centres_x] [median $centres_y]]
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

# SLEW AND LOAD OF THE EDITED NETS
# The edit hangs new loads on nets of the routed top, and timing repair
# neither buffers nor sizes the base cells that drive them. Each net that
# the edit loads or adds is held to 80% of its slew limit and 90% of its
# load limit on placement estimates, since the routed wires come out longer.
# A driver over them takes the next drive of its own kind and threshold
# voltage in place, a base cell up to four times the unit drive so that it
# keeps to its row. A net still over them gets one buffer beside its
# driver, which is then sized the same way. The check runs before the setup
# repair, so that it times the mended slews, and again after it. A base cell
# grows only into free sites of its row, so that no cell of the routed top
# moves and the flops keep their places on the clock tree.
proc drive_size {master} {
  if {![regexp {^([A-Z0-9]+)x(p?)([0-9]+)(?:p([0-9]+))?f?_(ASAP7_75t_[A-Z]+)$} $master - kind point whole part family]} {
    return {}
  }
  set value [expr {$point eq "p" ? "0.$whole" : ($part ne "" ? "$whole.$part" : $whole)}]
  return [list $kind $family $value]
}

proc next_drive {master dont_use {largest 1000}} {
  set size [drive_size $master]
  if {$size eq {}} {
    return ""
  }
  lassign $size kind family value
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_size $name]
      if {$other eq {} || [lindex $other 0] ne $kind || [lindex $other 1] ne $family} {
        continue
      }
      if {[lindex $other 2] <= $value || [lindex $other 2] > $largest
          || [llength [get_lib_cells -quiet */$name]] == 0} {
        continue
      }
      set banned 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && ($best eq "" || [lindex $other 2] < $best_value)} {
        set best $name
        set best_value [lindex $other 2]
      }
    }
  }
  return $best
}

proc worst_ratio {net_name} {
  set worst 0.0
  foreach {kind share} {-max_slew 0.8 -max_capacitance 0.9} {
    set file $::env(OBJECTS_DIR)/eco_check_types.rpt
    if {[catch {report_check_types $kind -net $net_name -max_count 1000 -digits 4 -no_line_splits > $file} message]} {
      utl::error ECO 5 "no $kind report of $net_name: $message"
    }
    set channel [open $file]
    set report [read $channel]
    close $channel
    foreach line [split $report "\n"] {
      if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line - pin limit value slack]
          && $limit > 0} {
        set worst [expr {max($worst, $value / ($limit * $share))}]
      }
    }
  }
  return $worst
}


proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc electrical_nets {} {
  set nets {}
  foreach net $::touched {
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clocked 1
      }
    }
    if {!$clocked && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

# Rows of the placed cells, so that a base cell grows only where its row
# has free sites beside it and legalization leaves it in place.
proc build_rows {} {
  set ::rows [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc fits_in_place {inst master_name} {
  set box [$inst getBBox]
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {[$box xMin] + [$master getWidth]}]
  if {$right > [[$::block getCoreArea] xMax]} {
    return 0
  }
  foreach item [dict get $::rows [$box yMin]] {
    lassign $item left end name
    if {$name ne [$inst getName] && $left < $right && $end > [$box xMin]} {
      return 0
    }
  }
  return 1
}

# Centre of a net's loads, in database units, or {} for a net without any
proc load_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Longest stretch of an edited net's wire, in um, that a buffer added for
# slew may leave between the driver and the loads' centre.
set repeat_span 100.0

set resized_base {}
set buffered {}
set settled {}
set last_ratio [dict create]
set last_master [dict create]
proc repair_loaded_nets {} {
  build_rows
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach net [electrical_nets] {
      set net_name [$net getName]
      set ratio [worst_ratio $net_name]
      if {$ratio <= 1.0} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set master [[$driver getMaster] getName]
      set base [expr {[$driver getName] in $::locked}]
      set bigger [next_drive $master $::dont_use [expr {$base ? 4 : 1000}]]
      if {$base && $bigger ne "" && ![fits_in_place $driver $bigger]} {
        set bigger ""
      }
      if {[dict exists $::last_ratio $net_name] && $ratio > 0.97 * [dict get $::last_ratio $net_name]} {
        # The last size gained under 3%, so the wire and not the driver
        # sets the slew, and that size goes back.
        lassign [dict get $::last_master $net_name] inst_name previous
        replace_cell [get_cells $inst_name] [get_lib_cells */$previous]
        lappend ::settled $net_name
        puts "ECO: $net_name at [format %.2f $ratio] of its margin, a larger $master gained nothing, $inst_name back to $previous"
        continue
      }
      if {$bigger ne "" && $net_name ni $::settled} {
        dict set ::last_ratio $net_name $ratio
        dict set ::last_master $net_name [list [$driver getName] $master]
        replace_cell [get_cells [$driver getName]] [get_lib_cells */$bigger]
        puts "ECO: $net_name at [format %.2f $ratio] of its margin, [$driver getName] from $master to $bigger"
        if {$base} {
          lappend ::resized_base [$driver getName]
          set box [$driver getBBox]
          dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$driver getName]]
        }
        set changed 1
      } elseif {$net_name ni $::buffered && $net_name ni $::settled} {
        lassign [$driver getLocation] x y
        set units [$::block getDbUnitsPerMicron]
        set centre [load_centre $net]
        set distance 0.0
        if {$centre ne {}} {
          lassign $centre load_x load_y
          set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($units)}]
        }
        if {$distance <= $::repeat_span} {
          set buffer [insert_buffer -net [get_nets $net_name] -buffer_cell BUFx4_ASAP7_75t_R \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name eco_spill_drive -net_name eco_spill_drive]
          set inst [$::block findInst [get_full_name $buffer]]
          lappend ::added $inst
          puts "ECO: $net_name at [format %.2f $ratio] of its margin, [$driver getName] ($master) has no larger size, [$inst getName] added beside it"
        } else {
          # The loads stand far from the driver, so the wire and not the
          # drive sets their slew: the buffer goes to the loads' centre, and
          # one repeater for each further span of the way stands on the
          # straight line from the driver, so that no stretch of the wire is
          # longer than the span.
          # A buffer inserted on a net keeps the net on its output, with
          # the loads, and takes a new net from the driver to its input. Each
          # repeater goes on that new net, the one nearest the loads first.
          set buffer [insert_buffer -net [get_nets $net_name] -buffer_cell BUFx4_ASAP7_75t_R \
            -location [list [expr {$load_x / double($units)}] [expr {$load_y / double($units)}]] \
            -buffer_name eco_spill_drive -net_name eco_spill_drive]
          set inst [$::block findInst [get_full_name $buffer]]
          lappend ::added $inst
          set feed [[$inst findITerm A] getNet]
          lappend ::buffered [$feed getName]
          set repeaters [expr {int(ceil($distance / $::repeat_span)) - 1}]
          set names {}
          for {set step $repeaters} {$step >= 1} {incr step -1} {
            set share [expr {double($step) / ($repeaters + 1)}]
            set repeater [insert_buffer -net [get_nets [$feed getName]] -buffer_cell BUFx4_ASAP7_75t_R \
              -location [list [expr {($x + $share * ($load_x - $x)) / double($units)}] \
                              [expr {($y + $share * ($load_y - $y)) / double($units)}]] \
              -buffer_name eco_spill_repeat -net_name eco_spill_repeat]
            set repeat_inst [$::block findInst [get_full_name $repeater]]
            lappend ::added $repeat_inst
            lappend names [$repeat_inst getName]
            set feed [[$repeat_inst findITerm A] getNet]
            lappend ::buffered [$feed getName]
          }
          puts "ECO: $net_name at [format %.2f $ratio] of its margin, its loads [format %.1f $distance] um from [$driver getName] ($master), [$inst getName] added at their centre and [llength $names] repeaters on the way: $names"
        }
        lappend ::touched $net
        lappend ::buffered $net_name
        dict unset ::last_ratio $net_name
        set changed 1
      } elseif {$net_name ni $::settled} {
        lappend ::settled $net_name
        puts "ECO: $net_name at [format %.2f $ratio] of its margin, and its driver has no larger size"
      }
    }
    if {!$changed} {
      break
    }
  }
}

# NEAREST OF EQUAL NETS
# A base net that the solver proved equal to others, such as the copies of
# a buffered reset, gives each new load the copy whose driver stands
# nearest, so that no weak driver far away takes every new load.
set moved_loads 0
dict for {name others} $equals {
  set net [net_of $name]
  set choices {}
  foreach candidate [concat [list $name] $others] {
    set choice [net_of $candidate]
    set driver [driver_of $choice]
    if {$driver ne ""} {
      lappend choices [list $choice {*}[$driver getLocation]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $added $inst] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach choice $choices {
      lassign $choice candidate driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched $best
      incr moved_loads
    }
  }
}
puts "ECO: $moved_loads new loads taken to a nearer copy of their net"

# The flow's list of unused cells holds, less the scan flops, which the new
# flops already are.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {![string match SDF* $pattern]} {
    lappend dont_use $pattern
  }
}
repair_loaded_nets
detailed_placement

# SETUP REPAIR OF THE NEW CELLS
# The copied gates come at the drive and threshold voltage that synthesis
# chose for ideal wires. The repair may only size them and change their
# threshold voltage, and every cell of the routed top is kept from it, so
# that it adds, moves and resizes none of them.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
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

repair_loaded_nets

# HOLD OF THE EDITED PATHS
# A register input that a new cell drives and that misses hold by less than
# 6 ps on placement estimates takes one buffer in front of it, since the
# routed wires take a few ps off those ends at FF. A full hold
# repair of the same ends spread eight buffers over two of them.
estimate_parasitics -placement
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 6.0] {
  set pin [get_property $path endpoint]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [driver_of [$block findNet [get_full_name $net]]]
  if {$driver ne "" && [lsearch -exact $added $driver] >= 0} {
    lappend hold_pins [get_full_name $pin]
    lappend touched [$block findNet [get_full_name $net]]
  }
}
foreach pin_name [lsort -unique $hold_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_spill_hold -net_name eco_spill_hold]
  lappend added [$block findInst [get_full_name $buffer]]
  puts "ECO: $pin_name misses hold, [get_full_name $buffer] added in front of it"
}
detailed_placement
check_placement -verbose
set resized_base [lsort -unique $resized_base]
puts "ECO: [llength $resized_base] base cells resized and [llength $buffered] nets buffered for slew and load: $resized_base $buffered"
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
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
set new_pins [get_pins -quiet $new_pins]
puts "ECO: [llength $new_pins] input pins of new cells timed"
foreach delay {max min} {
  if {[catch {report_checks -through $new_pins -path_delay $delay -group_path_count 5 -format end} message]} {
    puts "ECO: no $delay report through the new cells: $message"
  }
}
