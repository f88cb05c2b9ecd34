# DEF AND NETLIST FROM A SAVED STAGE
read_db $::env(STAGE_DB)
if { [info exists ::env(STAGE_DEF)] } {
  write_def $::env(STAGE_DEF)
}

# Taps carry no logic, so the netlist for the equivalence check leaves them out.
if { [info exists ::env(STAGE_NETLIST)] } {
  write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
}
