# LOOP BOUND AND SRAM READ MARGIN TAKEN OFF
source $::env(COMMON_HOOKS)/loop_margin.tcl
restore_sram_reads
release_loop
