export DESIGN_NAME = gbe_hash
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common/config.mk

# FLOORPLAN
# The strip is 21.6 um wide, so its cells fill half of its rows. Its width is
# set by the wires that run along it, on M3 and M5 only: some 250 beat bits
# cross the middle of the strip towards the record pins whatever the key
# map. The CRC sums by byte lane and a key map copy in each lane keep the
# other wires of the key select short. With sums by key word and one key
# map, the placed design overflowed the global route by 41,000 tracks at
# this width and the strip had to be 36.18 um. It now overflows the router's
# derated capacity by about 6,000 tracks, and detailed routing closes.
export DIE_AREA  = 0 0 21.6 315.9
export CORE_AREA = 1.08 1.08 20.52 314.82
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl

# PLACEMENT
# A dense target keeps the key select and the CRC cones compact, which
# shortens their wires along the strip more than spreading relieves them.
# At 0.55 the placed design's wire grew by a third.
export PLACE_DENSITY = 0.65
export NUM_CORES    ?= 4

# Hold after routing is aimed 9 ps past zero here, and the ingress window
# is split by it: the hold cells cost two to four times their FF delay at SS.
# Aimed at 20 ps, the routed top read +10.8 ps of hold and -7.5 ps of setup
# at the ingress pins, and aimed at 14 ps, +9.8 and -7.2.
export ROUTED_HOLD_MARGIN = 9
