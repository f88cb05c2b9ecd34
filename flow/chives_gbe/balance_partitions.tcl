# PARTITION CLOCK PINS
# The tree builder balances the partitions' insertion delays on estimated
# wires, which put the top's flops about 50 ps later than extraction does.
# Routed, the partitions' registers were clocked 45 to 50 ps after the top's
# at the slow corner, and the ingress pins of the hash partition missed hold
# at the fast one. The port budgets count from the mean clock arrival, so on
# the routed top each partition pin is moved up its branch to the tree net
# whose extracted arrival plus the partition's insertion delay comes nearest
# the mean arrival at the top's flops. The insertion delay is the mean of the
# view's minimum and maximum clock tree paths for a sharp edge. Buffers left
# without a load are removed, and the changed nets are routed again.
proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> delay]} {
      utl::error FLW 751 "no $kind in $lib_file"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Midway between the early and late rising arrival of clk at the slow corner,
# or an empty string for a pin that clk does not reach.
proc pin_arrival {pin_name} {
  sta::with_output_to_variable text {
    report_arrival -scene slow [get_pins $pin_name]
  }
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc annotate_extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/balance.spef
  read_spef $::env(OBJECTS_DIR)/balance.spef
}

set block [ord::get_db_block]
annotate_extracted

set flop_arrivals {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
    continue
  }
  set arrival [pin_arrival [$inst getName]/CLK]
  if {$arrival ne ""} {
    lappend flop_arrivals $arrival
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "Top flops: %d, mean clock arrival %.1f ps" [llength $flop_arrivals] $flop_mean]

set moved_from {}
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isBlock] || ![file exists $::env(TOP_VIEWS_DIR)/$master]} {
    continue
  }
  set insertion [view_insertion $::env(TOP_VIEWS_DIR)/$master/${master}_slow.lib]
  set clock_pin [$inst findITerm clk]
  set target [expr {$flop_mean - $insertion}]
  set arrival [pin_arrival [$inst getName]/clk]

  set best_net [$clock_pin getNet]
  set best_error [expr {abs($arrival - $target)}]
  set net $best_net
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set net_arrival [pin_arrival [$driver getName]/A]
    if {abs($net_arrival - $target) < $best_error} {
      set best_net $net
      set best_error [expr {abs($net_arrival - $target)}]
    }
  }

  set old_net [$clock_pin getNet]
  if {$best_net ne $old_net} {
    if {$moved == 0} {
      global_route -start_incremental
    }
    incr moved
    foreach net [list $old_net $best_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    lappend moved_from $old_net
  }
  puts [format "%s: insertion %.1f ps, pin at %.1f ps, aimed at %.1f ps, now on %s" \
    [$inst getName] $insertion $arrival $target [$best_net getName]]
}

# INGRESS CLOCK LEAD
# The hash partition's clock pin sets the ingress window: the port budgets
# count from the top's mean arrival, and the hash registers capture the
# ingress ports. The window is centred with the hash pin TOP_HASH_CLOCK_LEAD
# ps behind its balanced aim. Where the tree has no net that late, one
# buffer is put in front of the pin, beside it in the channel.
set dbu [$block getDbUnitsPerMicron]
set hash_lead [expr {[info exists ::env(TOP_HASH_CLOCK_LEAD)] ? $::env(TOP_HASH_CLOCK_LEAD) : 0}]
set delayed 0
foreach inst [$block getInsts] {
  if {$hash_lead <= 0 || [[$inst getMaster] getName] ne "gbe_hash"} {
    continue
  }
  set insertion [view_insertion $::env(TOP_VIEWS_DIR)/gbe_hash/gbe_hash_slow.lib]
  set clock_pin [$inst findITerm clk]
  set tree_net [$clock_pin getNet]
  set arrival [pin_arrival [$inst getName]/clk]
  set aim [expr {$flop_mean - $insertion + $hash_lead}]
  if {$aim - $arrival < $hash_lead / 2.0} {
    continue
  }
  if {$moved == 0} {
    global_route -start_incremental
  }
  incr moved
  if {[$tree_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$tree_net getWire]
  }
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)]
  set buffer [odb::dbInst_create $block $master clkbuf_hash_lead]
  set lead_net [odb::dbNet_create $block clknet_hash_lead]
  $lead_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $lead_net
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $lead_net
  set pin_box [$clock_pin getBBox]
  $buffer setLocation [expr {[[$inst getBBox] xMax] + round(2.5 * $dbu)}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr delayed
  puts [format "%s: pin at %.1f ps, aimed at %.1f ps with a lead of %.1f ps, %s put in front" \
    [$inst getName] $arrival $aim $hash_lead $::env(TOP_CLOCK_DELAY_CELL)]
}
if {$delayed > 0} {
  detailed_placement
}

# Buffers whose output lost its last load
set removed 0
while {[llength $moved_from] > 0} {
  set net [lindex $moved_from 0]
  set moved_from [lrange $moved_from 1 end]
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend moved_from $input_net
  incr removed
}
puts "Clock buffers removed: $removed"

# REROUTE
if {$moved > 0} {
  global_route -end_incremental
  detailed_route {*}$::all_args
  annotate_extracted
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [file exists $::env(TOP_VIEWS_DIR)/[[$inst getMaster] getName]]} {
    puts [format "%s/clk at %.1f ps" [$inst getName] [pin_arrival [$inst getName]/clk]]
  }
}
