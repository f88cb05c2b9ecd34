# LOOP AND SRAM READ MARGINS THROUGH THE GLOBAL ROUTE REPAIR
source $::env(COMMON_HOOKS)/loop_margin.tcl
bound_loop
slow_sram_reads
