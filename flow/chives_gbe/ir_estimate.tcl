# PLACED OR ROUTED DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_IR_STAGE)] ? $::env(TOP_IR_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance. These are the values of
# the extraction rules, in ohm per um of minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BLOCK POWER
# Each replay SRAM takes the specification's 3 mW. The partitions take the
# plan's 2.5 W/mm2 over their outline until their own power runs exist, so
# these figures are estimates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "fakeram7_64x256"} {
    set watts 3.0e-3
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set watts [expr {2.5 * $area * 1e-6}]
  }
  foreach corner {slow fast} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $corner
  }
}

# STATIC DROP
# The supply enters over the M9 straps, which are the block's supply pins.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/${stage}_ir_$net.csv
}
