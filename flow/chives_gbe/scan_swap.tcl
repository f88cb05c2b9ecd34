# SCAN FLOPS
# Every flop of the top becomes the scan flop of the same drive and Vt, with
# its scan enable on the scan_en port. Until the chains are stitched, each
# scan input takes the flop's own output, which shift mode alone can see.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master] || [$inst isBlock]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
    utl::error FLW 721 "$name ($master) has no scan flop of the same function"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan swap: $swapped flops"
