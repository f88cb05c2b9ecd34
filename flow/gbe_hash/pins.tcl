# HASH PARTITION PINS
# Ingress bits come in along the west edge in word order, word 0 at the south
# end, so that each word's CRC partial sum can sit beside its bits. The record
# leaves on the east edge at the height of the top's spine, and scan sits at
# the south end.
source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set south [expr { double([$core yMin]) / $dbu + 0.5 }]
set north [expr { double([$core yMax]) / $dbu - 0.5 }]
set west [expr { double([$core xMin]) / $dbu + 0.5 }]
set east [expr { double([$core xMax]) / $dbu - 0.5 }]

# INGRESS, WEST EDGE
# The handshake pins stand between words 7 and 8, in the middle of the strip.
set lower_words {}
set upper_words {}
for { set bit 0 } { $bit < 512 } { incr bit } {
  if { $bit < 256 } {
    lappend lower_words "in_tdata\[$bit\]"
  } else {
    lappend upper_words "in_tdata\[$bit\]"
  }
}
set ingress [concat $lower_words [ports_matching {in_tvalid in_tready in_tlast}] $upper_words]
spread_pins $ingress west M4 $south $north

# RECORD AND CONFIGURATION, EAST EDGE
# The top's spine lies between the lower slices, 129.87 um tall, and the
# upper ones, and is 56.16 um high.
set spine_south 129.87
set spine_north 186.03
set record [ports_matching {
  cfg_load cfg_len_mode cfg_len_fixed* cfg_len_index* cfg_value_lane* cfg_key_map*
  clk rst_sync
  hash_valid hash_ready hash_last hash_slice* hash_bucket* hash_fp* hash_len*
  hash_value* hash_key*
}]
spread_pins $record east M4 [expr { $spine_south + 0.5 }] [expr { $spine_north - 0.5 }]

# SCAN, SOUTH END
set scan [ports_matching {scan_in* scan_en scan_out*}]
set middle [expr { ($west + $east) / 2.0 }]
set half [expr { 0.24 * [llength $scan] }]
spread_pins $scan south M5 [expr { $middle - $half }] [expr { $middle + $half }]

check_all_pins_placed
