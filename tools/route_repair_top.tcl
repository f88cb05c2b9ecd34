# REPAIR ON THE ROUTED TOP
# laypnr's repair on extracted wires, as for the partitions. Hold is aimed
# 5 ps past zero, since the partitions' views read a few ps better than flat
# timing at their pins. Only the nets it touches are routed again.
repair_routed_timing -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
