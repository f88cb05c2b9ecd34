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

# The control pins take 0.48 um each around the middle of the edge. Rows and
# results spread over the halves on either side.
set half [expr { 0.24 * [llength $control] }]
set gap 1.0
spread_pins $rows_in south M5 $west [expr { $middle - $half - $gap }]
spread_pins $control south M5 [expr { $middle - $half }] [expr { $middle + $half }]
spread_pins $results_out south M5 [expr { $middle + $half + $gap }] $east

check_all_pins_placed
