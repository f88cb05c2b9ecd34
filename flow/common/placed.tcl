# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. It is repaired here
# already, with ideal clocks, so that placed timing shows what the netlist and
# floorplan can reach. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# LOOP AND SRAM READ MARGINS
source $::env(COMMON_HOOKS)/loop_margin.tcl
bound_loop
slow_sram_reads
repair_timing_helper -setup
restore_sram_reads
release_loop
detailed_placement
estimate_parasitics -placement

# PLACEMENT CHECK
# A placement fault stops the flow.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement_faults.rpt
puts "Placement: legal."
