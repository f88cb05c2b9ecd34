# READY PATH AND DISPATCH INPUTS
# Setup at the slow corner and hold at the fast one on the routed slice of
# FLOW_VARIANT, with its final SPEF read for each corner, for the run record
# of the change before and after.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(READY_REPORT)
set ready [get_cells {u_queue.dispatch_ready* u_queue.ready_before* u_queue.ready_older* u_queue.left_before*}]
report_checks -path_delay max -to $ready -group_path_count 4 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay min -to $ready -group_path_count 4 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -from [get_ports dispatch_*] -group_path_count 6 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -from [get_ports dispatch_*] -group_path_count 6 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -to [get_ports dispatch_ready] -format end -digits 1 >> $report
report_checks -path_delay min -to [get_ports dispatch_ready] -format end -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
