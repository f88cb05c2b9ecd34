# SCAN STITCHING BY LOCATION
# The scan flops are cut into four chains of equal length by x, one vertical
# strip each. A chain runs north through the west half of its strip and back
# south through the east half, in bands of a few rows, so that both of its
# ends lie near the scan pins on the south edge. The partitions have one
# clock, so no chain needs a lockup latch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band [expr { round(2.16 * $dbu) }]

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders flops in bands of rows, alternating direction in x from band to band.
proc serpentine { flops band upward } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row_band [expr { $y / $band }]
    set along [expr { $row_band % 2 == 0 ? $x : -$x }]
    if { !$upward } {
      set row_band [expr { -$row_band }]
      set along [expr { -$along }]
    }
    lappend keyed [list $row_band $along $inst $x $y]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered { list [lindex $item 2] [lindex $item 3] [lindex $item 4] }]
}

# Steps through the flow's port buffers to the net that the logic sees.
proc inner_net_of_input { net } {
  while { $net != "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    set next [[$buffer findITerm Y] getNet]
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  return $net
}

proc output_net_of { inst block } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Frees a net that drove a scan output before stitching, with its tie cell.
proc drop_if_unused { net } {
  set loads 0
  set tie_cells {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend tie_cells [$iterm getInst]
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach tie $tie_cells {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# COLLECT THE SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lappend flops [list $inst {*}[centre_of $inst]]
  }
}
set total [llength $flops]
if { $total < $chain_count } {
  error "scan: only $total scan flops found"
}
set flops [lsort -integer -index 1 $flops]

# ORDER EACH CHAIN
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set strip [lrange $flops $first $last]
  set half [expr { ([llength $strip] + 1) / 2 }]
  set order [concat \
    [serpentine [lrange $strip 0 [expr { $half - 1 }]] $band 1] \
    [serpentine [lrange $strip $half end] $band 0]]

  # A chain must not end on a synchronizer's first stage.
  set tail [lindex $order end 0]
  if { [string match *sync*stage1* [$tail getName]] } {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set head [$scan_in getNet]
  if { $head == "NULL" } {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $head
  }
  set head [inner_net_of_input $head]

  set previous_net $head
  set length 0
  set previous_xy {}
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net_of $inst $block]
    if { $previous_xy != {} } {
      lassign $previous_xy px py
      set length [expr { $length + abs($x - $px) + abs($y - $py) }]
    }
    set previous_xy [list $x $y]
  }

  # The scan output, or the buffer that the flow put on it, now takes the
  # last flop's output in place of its tie.
  set sink $scan_out
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set sink [[$iterm getInst] findITerm A]
        set old_net [$sink getNet]
      }
    }
  }
  if { $old_net != "NULL" } {
    $sink disconnect
    drop_if_unused $old_net
  }
  $sink connect $previous_net

  puts $report [format "chain %d: %d flops, %.0f um, %s to %s" $chain [llength $order] \
    [expr { double($length) / $dbu }] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
puts "Scan: $total flops stitched into $chain_count chains."
