# WIRE PARASITICS
# The kit's layer values, with clock wires estimated as M5. The platform's
# clock estimate is nearly three times the resistance of M5, on which the
# tree's long runs down the channel and along the spine are routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the static drop
# analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
