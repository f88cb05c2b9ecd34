# ROUTED TOP
# One corner per session, given by the run's corner list, because a timing
# view written with several corners loaded takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The functional constraints with the tree in place, less set_driving_cell,
# which would otherwise be counted into every arc of the view.
set ::clock_tree_built 1
set source_sdc [open $::env(TOP_FUNCTIONAL_SDC)]
set abstract_sdc $::env(OBJECTS_DIR)/abstract.sdc
set target [open $abstract_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source_sdc
close $target
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]

# EXTRACTION
set corner [lindex $::env(CORNERS) 0]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
write_spef $spef
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
