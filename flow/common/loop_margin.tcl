# ONE-CYCLE LOOP MARGIN
# A one-cycle loop named by LOOP_REGISTERS is repaired to LOOP_SETUP_SLACK ps
# of slack, so that a later change in the loop finds room. The bound holds
# for the repairs of a stage only and is taken off before the constraints are
# written, so sign-off never reads it.
proc bound_loop { } {
  if { [info exists ::env(LOOP_REGISTERS)] } {
    set loop [get_cells $::env(LOOP_REGISTERS)]
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr { $period - $::env(LOOP_SETUP_SLACK) }] -from $loop -to $loop
  }
}

proc release_loop { } {
  if { [info exists ::env(LOOP_REGISTERS)] } {
    set loop [get_cells $::env(LOOP_REGISTERS)]
    unset_path_exceptions -from $loop -to $loop
  }
}

# SRAM READ MARGIN
# Where SRAM_READ_DERATE is set, the setup repairs time every SRAM arc that
# much slower than its typical view, and the constraints' 10% comes back
# after them. Hold repair keeps the constraints' figure, since a slower read
# only lengthens the paths that it pads.
proc slow_sram_reads { } {
  if { [info exists ::env(SRAM_READ_DERATE)] } {
    set_timing_derate -late $::env(SRAM_READ_DERATE) -cell_delay [get_lib_cells {*/fakeram*}]
  }
}

proc restore_sram_reads { } {
  if { [info exists ::env(SRAM_READ_DERATE)] } {
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]
  }
}
