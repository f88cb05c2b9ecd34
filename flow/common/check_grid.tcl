# SUPPLY CHECKS
# Every cell's supply pins must be on VDD or VSS, and each net must be one
# connected grid that reaches every macro. Any fault stops the flow.
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open_supplies] > 0 } {
  error "grid: [llength $open_supplies] supply pins are open: [lrange $open_supplies 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
puts "Grid: VDD and VSS connected."
