# SETUP REPAIR
# The top's paths are mostly wire across the spine, so setup is repaired once
# more on the legal placement, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

# PLACED FIGURES
# Utilization is cell and tap area over the rows, which stop at the
# partitions, the SRAMs and their halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set free 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set free [expr {$free + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cells 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
  set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
}
set report [open $::env(REPORTS_DIR)/3_placed.rpt w]
puts $report [format "cells                 %d" $cells]
puts $report [format "taps and endcaps      %d" $taps]
puts $report [format "cell area (um2)       %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "free core area (um2)  %.1f" [expr {$free / $dbu / $dbu}]]
puts $report [format "utilization (%%)       %.1f" [expr {100 * $cell_area / $free}]]
puts $report [format "worst setup slack (ps) %.1f" [worst_slack -max]]
puts $report [format "setup TNS (ps)        %.1f" [total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/3_placed_paths.rpt
