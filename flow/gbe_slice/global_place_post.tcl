# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] accumulator_room.tcl]

# The partial blockages of the floorplan have guided global placement. The
# detailed placer would take them for full ones, and the row ends and taps
# under them for faults, so they are taken off here.
set partial 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "Partial blockages taken off after global placement: $partial"

source [file join [file dirname [info script]] .. common global_place_post.tcl]
source [file join [file dirname [info script]] port_buffers_macro.tcl]
