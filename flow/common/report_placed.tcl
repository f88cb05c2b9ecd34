# PLACED TIMING
# Slow corner setup and fast corner hold on the detailed placement, with
# wires estimated from the placement and ideal clocks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing.rpt
set paths $::env(REPORTS_DIR)/3_paths.rpt

# SUMMARY
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

# ONE-CYCLE LOOP
# Paths from the loop registers back to themselves, where the level names
# them.
if { [info exists ::env(LOOP_REGISTERS)] } {
  set loop [get_cells $::env(LOOP_REGISTERS)]
  report_checks -path_delay max -from $loop -to $loop \
    -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/3_accumulator_loop.rpt
}

# POWER AND STATIC IR DROP
# Slow corner, default activity, the grid fed over its M6 straps as the top
# will feed it. An estimate until the design is routed.
set supply [expr { [lindex [split $::env(PWR_NETS_VOLTAGES)] 1] }]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
report_power -scene slow > $::env(REPORTS_DIR)/3_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/3_ir_$net.csv
}
