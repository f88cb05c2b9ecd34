# ROUTED TIMING
# Setup at the slow corner and hold at the fast one, on parasitics extracted
# from the final database. The SPEF is read for each corner, because a single
# read leaves the fast corner with the slow corner's annotation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set report $::env(REPORTS_DIR)/6_timing.rpt
set paths $::env(REPORTS_DIR)/6_paths.rpt

# SUMMARY
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $paths

# ONE-CYCLE LOOP
if { [info exists ::env(LOOP_REGISTERS)] } {
  set loop [get_cells $::env(LOOP_REGISTERS)]
  report_checks -path_delay max -from $loop -to $loop \
    -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/6_accumulator_loop.rpt
}
