# LOOP MARGIN THROUGH THE GLOBAL ROUTE REPAIR
source $::env(COMMON_HOOKS)/loop_margin.tcl
bound_loop
