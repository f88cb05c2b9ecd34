# SHARED SETTINGS OF THE HARDENED PARTITIONS
COMMON_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(COMMON_DIR)/../..)

export PLATFORM         = asap7
export DESIGN_NICKNAME  = $(DESIGN_NAME)
export WORK_HOME        = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/flow

# INPUTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_func.sdc

# LIBRARIES AND CORNERS
# The Vts that synthesis maps to, with RVT first for taps, ties and hold
# buffers.
export ASAP7_USE_VT = RVT LVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS += $(MACRO_LEF_FILES)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/check_macros.tcl

# Rows stop one row pitch clear of a macro so that its pins stay reachable.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
export PDN_TCL      = $(COMMON_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/check_grid.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/global_place_post.tcl
export DONT_BUFFER_PORTS      = 1
export POST_DETAIL_PLACE_TCL  = $(COMMON_DIR)/placed.tcl

# WIRE PARASITICS
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# CLOCK TREE
# The tree is built from one large LVT buffer, so that each level drives far
# on M5 and the insertion delay stays short. A short tree also shortens the
# lead of a clock gate's own clock over the flops that it gates, which is
# taken from the time of its enable. The hooks take the SRAM clocks off
# the tree and back onto its leaves, and repair timing once the constraints
# are read again with the tree in place (FUNCTIONAL_SDC, since the flow
# clears SDC_FILE by then).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/cts_post.tcl
export FUNCTIONAL_SDC         = $(SDC_FILE)

# TIMING REPAIR
# The hooks of the later stages keep the one-cycle loop's margin through
# their repairs as placement does.
export COMMON_HOOKS          = $(COMMON_DIR)
export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_post.tcl

# Slew is repaired 10% inside the limits, because the sign-off extraction
# read scan enable pins of the hash partition 3% over the slow corner's
# 320 ps where the flow's own estimate had them under it.
export SLEW_MARGIN = 10

# Hold is repaired 10 ps past zero, since hold inside a partition reads a few
# ps worse when the top is timed flat.
export HOLD_SLACK_MARGIN = 10

# Delay cells that hold repair may use, all of the kit's by default, and
# cells that it may not use (none by default)
export HOLD_CELLS ?= */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*
export HOLD_DONT_USE ?=

# FINISH
export SKIP_REPORT_METRICS = 1
