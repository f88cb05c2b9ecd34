# CONSTRAINTS OF ONE MODE
# Written from the routed level with its clock tree in place, so that the
# delays that the sign-off helper places at the mean clock arrival stand
# as plain numbers and reference pins in the hand-off file.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
