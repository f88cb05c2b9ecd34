# REPAIR ON THE ROUTED DESIGN
# laypnr's own repair on extracted parasitics: hold, slew and setup are
# mended on the routed wires and only the nets it touched are routed again.
# The estimates of global routing left ends a few ps short of hold and scan
# enable pins just over their slew limit, which only extraction shows.
source $::env(COMMON_HOOKS)/loop_margin.tcl
bound_loop
repair_routed_timing -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
release_loop
