export DESIGN_NAME = gbe_slice
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

include $(LEVEL_DIR)/../common/config.mk

# FLOORPLAN
export DIE_AREA  = 0 0 129.6 108.0
export CORE_AREA = 1.08 1.08 128.52 106.92
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export NUM_CORES    ?= 8
