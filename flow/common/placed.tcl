# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. It is repaired here
# already, with ideal clocks, so that placed timing shows what the netlist and
# floorplan can reach. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# PLACEMENT CHECK
# A placement fault stops the flow.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement_faults.rpt
puts "Placement: legal."
