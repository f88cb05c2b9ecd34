# WIRE PARASITICS
# The kit's layer values, with clock wires estimated as M5. The platform's
# clock estimate (51 ohm/um) is nearly three times that of M5, and the tree
# is routed on M4 to M6, so it would overstate insertion delay and skew.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
