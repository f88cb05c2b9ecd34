# STAGE
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK BY CORNER
set report $::env(REPORTS_DIR)/${stage}_paths.rpt
set out [open $report w]
foreach corner {slow fast} {
  puts $out "corner $corner: setup [format %.1f [worst_slack -max -corner $corner]]\
    hold [format %.1f [worst_slack -min -corner $corner]]"
  puts "corner $corner: setup [format %.1f [worst_slack -max -corner $corner]]\
    hold [format %.1f [worst_slack -min -corner $corner]]\
    setup TNS [format %.1f [total_negative_slack -max -corner $corner]]"
}
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 >> $report
puts "wrote $report"
