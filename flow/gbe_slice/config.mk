export DESIGN_NAME = gbe_slice
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

include $(LEVEL_DIR)/../common/config.mk

# FLOORPLAN
export DIE_AREA  = 0 0 156.276 129.87
export CORE_AREA = 1.08 1.08 155.196 128.79
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_post.tcl
export NUM_CORES    ?= 8

# The accumulator loop keeps room for the saturating sum.
export LOOP_REGISTERS   = u_accumulate.acc_sum* u_accumulate.acc_count*
export LOOP_SETUP_SLACK = 150

# Repairs time the SRAM reads at the plan's 300 ps at SS, 1.38 times the
# view's 218 ps, since the directory read into the compare missed by 28 ps
# there when it was only timed with the constraints' 10%.
export SRAM_READ_DERATE = 1.38
