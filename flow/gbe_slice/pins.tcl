# SLICE PINS
# Every pin is on the south edge, which faces the spine. Rows enter at the west
# end, results leave at the east end, and clock, reset and scan sit between.
source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr { double([$core xMin]) / $dbu + 0.5 }]
set east [expr { double([$core xMax]) / $dbu - 0.5 }]
set middle [expr { ($west + $east) / 2.0 }]

# GROUPS, WEST TO EAST
set rows_in [ports_matching {
  dispatch_valid dispatch_ready dispatch_replay dispatch_entry*
  dispatch_len* dispatch_bucket* dispatch_fp* dispatch_value* dispatch_key*
}]
set control [ports_matching {scan_in* scan_en clk rst_sync scan_out*}]
set results_out [ports_matching {
  drain_* resolve_* insert_* result_valid result_ready result_kind*
  result_len* result_payload* result_key*
}]

# The control pins take 0.48 um each, the rest share what is left in
# proportion to their counts.
set control_half [expr { 0.24 * [llength $control] }]
set gap 1.0
set rows_count [llength $rows_in]
set results_count [llength $results_out]
set free [expr { $east - $west - 2.0 * $control_half - 2.0 * $gap }]
set rows_end [expr { $west + $free * $rows_count / double($rows_count + $results_count) }]
set control_from [expr { $rows_end + $gap }]
set control_to [expr { $control_from + 2.0 * $control_half }]

spread_pins $rows_in south M5 $west $rows_end
spread_pins $control south M5 $control_from $control_to
spread_pins $results_out south M5 [expr { $control_to + $gap }] $east

check_all_pins_placed
