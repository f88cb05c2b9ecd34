# SCAN FLOP SWAP
# Each DFFHQN or DFFLQN becomes the scan flop of the same edge, drive and Vt.
# The kit's scan flops have only QN, like the flops they replace, so the
# data path keeps its polarity. SI stays open until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set left_over {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive vt] } {
    continue
  }
  if { $inverted != "N" } {
    lappend left_over "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    lappend left_over "[$inst getName] ($master_name)"
    continue
  }

  # record the flop's nets, then rebuild it under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if { [llength $left_over] > 0 } {
  error "scan swap: [llength $left_over] flops have no scan twin: [lrange $left_over 0 9]"
}
utl::info FLW 901 "Scan swap: $swapped flops replaced by scan flops."
