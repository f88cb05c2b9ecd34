export DESIGN_NAME = gbe_hash
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common/config.mk

# FLOORPLAN
export DIE_AREA  = 0 0 21.6 315.9
export CORE_AREA = 1.08 1.08 20.52 314.82
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export NUM_CORES    ?= 4
