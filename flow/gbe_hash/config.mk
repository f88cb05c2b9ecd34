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

# HOLD
# The ingress window is set by the cells that hold repair puts behind each
# ingress pin, which must cover the fast corner's clock skew and cost their
# slow-corner delay in setup. With the kit's RVT buffers the routed top read
# -3.9 ps of setup at SS against +28.2 ps of hold at FF there, and with LVT
# buffers and delay cells +20.7 and +8.8 ps. SLVT buffers gain the least
# speed from SS to FF (1.6 times, against 1.7 to 1.9 for LVT and 1.8 to 2.1
# for RVT), so each ingress data port first gets a chain of them, aimed at
# INGRESS_HOLD_TARGET at FF, and no repair may use SLVT. The general hold
# repair then uses LVT cells alone, and the ingress ports keep an LVT buffer
# that no repair may resize into a delay cell.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL
export ASAP7_USE_VT = RVT LVT SLVT
export PRE_HOLD_TCL = $(LEVEL_DIR)/ingress_hold.tcl
export INGRESS_HOLD_TARGET = 22
export HOLD_CELLS = */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L
export HOLD_DONT_USE = */BUF*_ASAP7_75t_R */HB*_ASAP7_75t_R
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Hold after routing is aimed 14 ps past zero, which the ingress chains
# already pass.
export ROUTED_HOLD_MARGIN = 14
