export DESIGN_NAME = gbe_hash
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common/config.mk

# FLOORPLAN
# The strip is sized by its wires, not its cells. The key select crossbar
# gathers every beat word into the middle of the strip, and only M3 and M5
# run along it: at 21.6 um wide (50%) the placed design overflowed the global
# route by 46,000 tracks, at 36.18 um by 22.
export DIE_AREA  = 0 0 36.18 315.9
export CORE_AREA = 1.08 1.08 35.1 314.82
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl

# PLACEMENT
# A dense target keeps the crossbar and the CRC cones compact, which shortens
# their wires along the strip more than spreading relieves them.
export PLACE_DENSITY = 0.75
export NUM_CORES    ?= 4

# Hold after routing is aimed 9 ps past zero here, and the ingress window
# is split by it: the hold cells cost two to four times their FF delay at SS.
# Aimed at 20 ps, the routed top read +10.8 ps of hold and -7.5 ps of setup
# at the ingress pins, and aimed at 14 ps, +9.8 and -7.2.
export ROUTED_HOLD_MARGIN = 9
