# LOOP BOUND TAKEN OFF
source $::env(COMMON_HOOKS)/loop_margin.tcl
release_loop
