export DESIGN_NAME     = chives_gbe
export DESIGN_NICKNAME = chives_gbe
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
TOP_ROOT     := $(abspath $(TOP_FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/chives_gbe/synth/chives_gbe.v
export SDC_FILE            ?= $(TOP_ROOT)/constraints/chives_gbe_func.sdc
export ASAP7_USE_VT         = RVT LVT
export CORNER               = WC

# PARTITION AND SRAM VIEWS
# The partitions' routed abstracts and GDS are used from a copy in the top's
# build folder. The replay SRAM has a typical view only, so the same file
# serves both corners and the constraints derate it.
TOP_VIEWS_DIR  ?= $(TOP_ROOT)/build/chives_gbe/views
HASH_VIEWS     ?= $(TOP_VIEWS_DIR)/gbe_hash
SLICE_VIEWS    ?= $(TOP_VIEWS_DIR)/gbe_slice
HASH_LEF       ?= $(HASH_VIEWS)/gbe_hash.lef
SLICE_LEF      ?= $(SLICE_VIEWS)/gbe_slice.lef
HASH_SLOW_LIB  ?= $(HASH_VIEWS)/gbe_hash_slow.lib
HASH_FAST_LIB  ?= $(HASH_VIEWS)/gbe_hash_fast.lib
HASH_TYPICAL_LIB  ?= $(HASH_VIEWS)/gbe_hash_typical.lib
SLICE_TYPICAL_LIB ?= $(SLICE_VIEWS)/gbe_slice_typical.lib
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/gbe_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/gbe_slice_fast.lib
REPLAY_LEF       = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
REPLAY_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(REPLAY_LEF) $(HASH_LEF) $(SLICE_LEF)
export ADDITIONAL_GDS  = $(HASH_VIEWS)/gbe_hash.gds $(SLICE_VIEWS)/gbe_slice.gds
export ADDITIONAL_LIBS = $(REPLAY_LIB) $(HASH_SLOW_LIB) $(SLICE_SLOW_LIB)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(REPLAY_LIB) $(HASH_SLOW_LIB) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(REPLAY_LIB) $(HASH_FAST_LIB) $(SLICE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REPLAY_LIB) $(HASH_TYPICAL_LIB) $(SLICE_TYPICAL_LIB)

# FLOORPLAN
# The die follows the partitions' outlines by the rule of the top floorplan
# document. The horizontal arm of the spine is 260 rows high, above the 208
# of the replay SRAM and its halos, for the tracks that its east-west wiring
# needs. The width is what a ratio of 1.2:1 asks at that height, and the
# vertical arm between the slice columns takes what is left.
export TOP_CHANNEL_MAX     = 12.0
export TOP_SPINE_MIN      ?= 70.0
export TOP_ASPECT         ?= 1.2
# The hash strip stands 3.36 um (70 M5 pitches) inside the west edge. With
# the rows' 2 um halo around it, that leaves rows 1.36 um wide along the edge
# for the ingress ports' own buffers, each on its pin's row.
export TOP_HASH_INSET     ?= 3.36
export DIE_AREA           := $(shell python3 $(TOP_FLOW_DIR)/die_area.py --hash-lef $(HASH_LEF) \
                               --slice-lef $(SLICE_LEF) --channel $(TOP_CHANNEL_MAX) --spine $(TOP_SPINE_MIN) \
                               --hash-inset $(TOP_HASH_INSET) --aspect $(TOP_ASPECT))
export CORE_AREA          := $(DIE_AREA)
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export TOP_TRACKER_GAP     = 24.0
export TOP_EAST_COLUMN_MIRROR ?= 0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 4.32
export MACRO_PLACE_HALO    = 1 4

# POWER GRID
export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# PLACEMENT
# The top fills a fifth of its rows. A low target spreads the strong repeaters
# of the spine buses, which eases both the spine's tracks and the static drop.
export PLACE_DENSITY          = 0.25
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/placed.tcl

# WIRE PARASITICS
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# CLOCK TREE
# One strong LVT buffer drives each level far on M5, which keeps the top's
# insertion delay near the partitions' own. The partitions' clock pins are
# sinks with the insertion delay of their timing views, so the tree delays
# the top's registers by about that much. The hooks move the replay SRAMs'
# clock pins onto the register tree and repair timing once the constraints
# are read again with the tree in place.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_FUNCTIONAL_SDC     = $(SDC_FILE)
# The ingress window lies between the ports' budget, counted from the mean
# arrival at the top's flops, and the hash registers behind their pins. Left
# balanced, the hash pin gave the routed top -0.8 fs of setup and +19.4 ps
# of hold there, so it is clocked 14 ps later than balance asks. The tree's
# own buffer in front of the pin adds about 21 ps, an x2 buffer 28 ps.
export TOP_HASH_CLOCK_LEAD    = 14
export TOP_CLOCK_DELAY_CELL   = BUFx12_ASAP7_75t_L

# TIMING REPAIR
# Slew is repaired 10% inside the limits. Sign-off's extraction read three
# dispatch bits at the slices' pins up to 14% over the limits that the
# partitions' views state.
export SLEW_MARGIN = 10

# Hold is repaired 10 ps past zero, since the partitions' timing views hide
# a few ps of hold that flat timing finds at their boundary.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The router's early end left a few gcells at the slice corners one track
# over, while more rounds still removed overflow. It runs its full 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl

# FINISH
export SKIP_REPORT_METRICS = 1
