read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
