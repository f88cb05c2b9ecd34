# ABSTRACT OF A PARTITION
# One corner per session: the corner list of the run gives the Liberty read.
# The constraints are read without set_driving_cell, which would otherwise be
# counted into every arc of the timing view.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place" }]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set abstract_sdc $::env(OBJECTS_DIR)/abstract.sdc
set target [open $abstract_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    puts $target $line
  }
}
close $source_sdc
close $target
read_sdc $abstract_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if { [regexp {^[4-6]_} $stage] } {
  set_propagated_clock [all_clocks]
}

# A routed stage is extracted, an earlier one estimated from the placement.
# The extraction reaches the timer through its SPEF.
if { [regexp {^[56]_} $stage] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/abstract_[lindex $::env(CORNERS) 0].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
