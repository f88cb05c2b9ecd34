# SCAN STITCHING BY LOCATION
# The top's clk flops form chains 20 to 22 and its ring_clk flops chain 23.
# The clk flops are cut by x into three strips of equal count along the
# spine, and each chain runs through its strip in bands, turning at every
# band. A chain never ends on a synchronizer's first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(4.32 * $dbu)}]

# Follows a clock pin back through gates and buffers to its port.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return {}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands of x, running up one band and down the next.
proc bands_of {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $band}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed {lindex $item 2}
}

# COLLECT THE SCAN FLOPS BY CLOCK
set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { lappend core [list $inst {*}[centre_of $inst]] }
    ring_clk { lappend ring [list $inst {*}[centre_of $inst]] }
    default { utl::error FLW 731 "[$inst getName] is clocked by neither clk nor ring_clk" }
  }
}
if {[llength $core] < 3 || [llength $ring] < 1} {
  utl::error FLW 732 "scan: [llength $core] clk flops and [llength $ring] ring_clk flops"
}

# ORDER THE CHAINS
set core [lsort -integer -index 1 $core]
set total [llength $core]
set chains {}
for {set part 0} {$part < 3} {incr part} {
  set first [expr {$part * $total / 3}]
  set last [expr {($part + 1) * $total / 3 - 1}]
  lappend chains [list [expr {20 + $part}] [bands_of [lrange $core $first $last] $band]]
}
lappend chains [list 23 [bands_of $ring $band]]

# STITCH
foreach chain $chains {
  lassign $chain number order
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$number"]
    $scan_in connect $net
  }
  foreach inst $order {
    set shift [$inst findITerm SI]
    $shift disconnect
    $shift connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $net
    }
  }

  # The scan output was tied low until now. A tie cell left without loads
  # goes with its net.
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts "Scan chain $number: [llength $order] flops"
}
