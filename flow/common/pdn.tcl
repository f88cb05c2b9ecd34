# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along every row, M5 straps across them and M6 straps on
# top. The M6 straps are the partition's supply pins, so the top can drop its
# vias anywhere along them.
# The M5 straps are 2.7 um apart, half the M6 pitch, because the M1 and M2
# rails are only 0.018 um wide: with 5.4 um, rails that end 3 to 4 um past
# their last strap, beside a macro or at the core edge, dropped 1.1%. The
# pattern is centred in the core, so the rails beyond the last strap are
# equally short at both edges.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set strap_pitch 2.7
set strap_offset [expr { fmod($core_width - 0.312, $strap_pitch) / 2.0 }]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs block M1 to M4 only, so the core's M5 and M6 straps run on over
# them. Their supply pins are M4 bars across the whole macro, joined here to
# the M5 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" && [lsearch -exact $sram_masters [$master getName]] < 0 } {
    lappend sram_masters [$master getName]
  }
}
if { [llength $sram_masters] > 0 } {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid sram -layers {M4 M5}
}
