# PLACED DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE
# The placed design is routed with ideal clocks to judge the spine and the
# channels before the clock tree. Overflow is allowed so that the report shows
# where it lies.
global_route -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt \
  -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/3_route.guide
write_db $::env(RESULTS_DIR)/3_grt.odb

# TIMING ON ROUTED WIRES
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  > $::env(REPORTS_DIR)/3_grt_paths.rpt
report_checks -path_delay min -group_path_count 3 >> $::env(REPORTS_DIR)/3_grt_paths.rpt

# SPINE CUTS
# The horizontal arm meets the vertical arm at the columns' inner edges,
# and every wire between the arm's west and east parts crosses both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set gap_low 0
set gap_high [[$block getDieArea] xMax]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gbe_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $middle} {
    set gap_low [expr {max($gap_low, [$box xMax])}]
  } else {
    set gap_high [expr {min($gap_high, [$box xMin])}]
  }
  if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set report ""
foreach cut [list [expr {$gap_low + $dbu}] [expr {($gap_low + $gap_high) / 2}] [expr {$gap_high - $dbu}]] {
  append report [exec python3 [file dirname [info script]]/spine_congestion.py \
    --guide $::env(RESULTS_DIR)/3_route.guide --tech-lef $::env(TECH_LEF) --dbu $dbu \
    --cut [expr {$cut / double($dbu)}] \
    --low [expr {$spine_low / double($dbu)}] --high [expr {$spine_high / double($dbu)}]] "\n"
}
puts $report
set out [open $::env(REPORTS_DIR)/3_spine_cut.rpt w]
puts $out $report
close $out

# CONGESTION MAP
set blocks [open $::env(REPORTS_DIR)/3_blocks.txt w]
set die [$block getDieArea]
puts $blocks "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    puts $blocks "[$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $blocks
exec python3 [file dirname [info script]]/congestion_map.py --report $::env(REPORTS_DIR)/3_congestion.rpt \
  --blocks $::env(REPORTS_DIR)/3_blocks.txt --out $::env(REPORTS_DIR)/3_congestion.png
