# REPAIR ON THE ROUTED DESIGN
# laypnr's own repair on extracted parasitics: hold, slew and setup are
# mended on the routed wires and only the nets it touched are routed again.
# The estimates of global routing left ends a few ps short of hold and scan
# enable pins just over their slew limit, which only extraction shows.
source $::env(COMMON_HOOKS)/loop_margin.tcl
bound_loop
set hold_margin 5
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
# The functional constraints hold scan_en at 0, so no repair sees the slew
# of its nets, which sign-off judges in every mode. The hash partition's
# skid registers read 0.327 ns at their enables against 0.32. The enable is
# left free for this repair.
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(HOLD_DONT_USE)] && $::env(HOLD_DONT_USE) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set_dont_use [get_lib_cells $::env(HOLD_DONT_USE)]
}
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_case_analysis 0 [get_ports scan_en]
release_loop
