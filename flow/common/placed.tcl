# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. It is repaired here
# already, with ideal clocks, so that placed timing shows what the netlist and
# floorplan can reach. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# LOOP MARGIN
# A one-cycle loop named by LOOP_REGISTERS is repaired to LOOP_SETUP_SLACK ps
# of slack, so that a later change in the loop finds room. The bound is set
# for this repair only and is not written to the constraints.
if { [info exists ::env(LOOP_REGISTERS)] } {
  set loop [get_cells $::env(LOOP_REGISTERS)]
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr { $period - $::env(LOOP_SETUP_SLACK) }] -from $loop -to $loop
}

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# PLACEMENT CHECK
# A placement fault stops the flow.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement_faults.rpt
puts "Placement: legal."
