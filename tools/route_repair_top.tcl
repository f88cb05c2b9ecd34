# REPAIR ON THE ROUTED TOP
# The partitions' clock pins are balanced on extracted wires first. Then
# laypnr's repair on extracted wires, as for the partitions, at the effort of
# the earlier repairs, and last the input port buffers, which no repair may
# undo. Hold is aimed 5 ps past zero, since the partitions'
# views read a few ps better than flat timing at their pins. Only the nets
# it touches are routed again.
source [file join [file dirname [info script]] repair_effort_top.tcl]
if {[info exists ::env(TOP_CLOCK_BALANCE)]} {
  source $::env(TOP_CLOCK_BALANCE)
}
if {[info exists ::env(TOP_INGRESS_HOLD)]} {
  source $::env(TOP_INGRESS_HOLD)
}
repair_routed_timing -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
if {[info exists ::env(TOP_PORT_BUFFERS_ROUTED)]} {
  source $::env(TOP_PORT_BUFFERS_ROUTED)
}
