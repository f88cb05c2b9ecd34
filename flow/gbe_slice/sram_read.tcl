# SRAM READ AT 300 PS
# A what-if, not a sign-off setting: the SRAM views are typical only, read
# at 218 ps, and the plan budgets 300 ps for a read at SS. The routed slice
# is timed at SS with every SRAM arc scaled to that read, in place of the
# constraints' 10% derate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef

set read_ps 300.0
set view_ps 218.0
set sram [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late [expr { $read_ps / $view_ps }] -cell_delay $sram

set report $::env(REPORTS_DIR)/6_sram_read_300.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -from [get_cells u_directory.u_ram] -group_path_count 3 \
  -fields {fanout cap slew} -digits 1 >> $report
