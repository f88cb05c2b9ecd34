# TOP PLACE AND ROUTE
# make floorplan-chives_gbe, place-chives_gbe and groute-chives_gbe run the
# top's flow (flow/chives_gbe) on laypnr through OpenROAD-flow-scripts, from
# the synthesized netlist. Every stage saves its database under
# build/chives_gbe/flow. The partitions' views are taken from PARTITION_VIEWS
# (see flow/chives_gbe/config.mk).

LAYPNR ?= /usr/local/bin/laypnr
TOP_PNR_THREADS ?= 8
TOP_PNR_WORK := $(ROOT)/$(BUILD)/chives_gbe/flow
TOP_PNR_RESULTS := $(TOP_PNR_WORK)/results/asap7/chives_gbe/base
TOP_PNR_NETLIST ?= $(ROOT)/$(BUILD)/chives_gbe/synth/chives_gbe.v
TOP_PNR_SDC ?= $(ROOT)/constraints/chives_gbe_func.sdc

# PARTITION VIEWS
# The top is laid out against a copy of the partitions' routed views, taken
# by make views-chives_gbe, so that a partition run in progress cannot change
# them between the top's stages. The copy is refreshed only on request.
# The abstract and timing views are those of each partition's routed base,
# which the top's frozen layout was made against. A partition whose
# delivered layout is a late change on that base, with the same abstract,
# gives its GDS from TOP_GDS_LEVEL, and its delivered views to the top's
# hand-off views from TOP_HANDOFF_SLICE_VIEWS.
TOP_VIEWS_DIR := $(ROOT)/$(BUILD)/chives_gbe/views
TOP_PNR_VIEWS = $(wildcard $(TOP_VIEWS_DIR)/*/*.lef $(TOP_VIEWS_DIR)/*/*.lib $(TOP_VIEWS_DIR)/*/*.gds)
TOP_GDS_gbe_hash  ?=
TOP_GDS_gbe_slice ?=

.PHONY: views-chives_gbe
views-chives_gbe: ## top: copy the partitions' routed LEF, Liberty and GDS for the top's layout
	@for level in gbe_hash gbe_slice; do \
	  source=$(ROOT)/$(BUILD)/$$level/flow/results/asap7/$$level/base; \
	  mkdir -p $(TOP_VIEWS_DIR)/$$level; \
	  for file in $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	    cp $$source/$$file $(TOP_VIEWS_DIR)/$$level/$$file || exit 1; \
	  done; \
	  gds=$$( [ $$level = gbe_slice ] && echo "$(TOP_GDS_gbe_slice)" || echo "$(TOP_GDS_gbe_hash)" ); \
	  test -n "$$gds" || gds=$$source/6_final.gds; test -f $$gds || gds=$(ROOT)/$(BUILD)/$$level/final/$$level.gds; \
	  echo "$$level: views from $$source, GDS $$gds"; \
	  cp $$gds $(TOP_VIEWS_DIR)/$$level/$$level.gds || exit 1; \
	done
	@ls -l $(TOP_VIEWS_DIR)/*/*

# The platform's list is replaced, not extended, on the command line, so it
# is repeated here with the flops that have no scan twin.
TOP_PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

TOP_PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/chives_gbe/config.mk \
  WORK_HOME=$(TOP_PNR_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(TOP_PNR_THREADS) \
  SDC_FILE=$(TOP_PNR_SDC) \
  TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
  PRE_GLOBAL_ROUTE_TCL=$(ROOT)/tools/route_settings_top.tcl \
  TOP_REPAIR_SETTINGS=$(ROOT)/tools/repair_effort_top.tcl \
  POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/route_repair_top.tcl \
  TOP_CLOCK_BALANCE=$(ROOT)/flow/chives_gbe/balance_partitions.tcl \
  TOP_PORT_BUFFERS_ROUTED=$(ROOT)/flow/chives_gbe/port_buffers_routed.tcl \
  TOP_INGRESS_HOLD=$(ROOT)/flow/chives_gbe/ingress_hold_routed.tcl \
  DONT_USE_CELLS="$(TOP_PNR_DONT_USE)" \
  -o $(TOP_PNR_RESULTS)/1_2_yosys.v -o $(TOP_PNR_RESULTS)/1_2_yosys.sdc

# The flow follows neither its hooks, nor the partitions' views, nor the
# netlist given with -o, so a change to any of them removes the results and
# starts again from the netlist.
.PHONY: top-pnr-netlist
top-pnr-netlist:
	@$(MAKE) --no-print-directory synth-chives_gbe
	@test -f $(TOP_VIEWS_DIR)/gbe_slice/gbe_slice.lef || $(MAKE) --no-print-directory views-chives_gbe
	@mkdir -p $(TOP_PNR_RESULTS)
	@cmp -s $(TOP_PNR_NETLIST) $(TOP_PNR_RESULTS)/1_2_yosys.v || cp $(TOP_PNR_NETLIST) $(TOP_PNR_RESULTS)/1_2_yosys.v
	@cmp -s $(TOP_PNR_SDC) $(TOP_PNR_RESULTS)/1_2_yosys.sdc || cp $(TOP_PNR_SDC) $(TOP_PNR_RESULTS)/1_2_yosys.sdc
	@sha256sum $(TOP_PNR_NETLIST) $(TOP_PNR_SDC) $(ROOT)/flow/chives_gbe/* $(ROOT)/tools/*.tcl $(TOP_PNR_VIEWS) \
	  > $(TOP_PNR_RESULTS)/settings.sha.new
	@cmp -s $(TOP_PNR_RESULTS)/settings.sha.new $(TOP_PNR_RESULTS)/settings.sha \
	  || rm -f $(TOP_PNR_RESULTS)/1_synth.* $(TOP_PNR_RESULTS)/2_* $(TOP_PNR_RESULTS)/3_* \
	       $(ROOT)/build/chives_gbe/flow/objects/asap7/chives_gbe/base/klayout*.lyt
	@mv $(TOP_PNR_RESULTS)/settings.sha.new $(TOP_PNR_RESULTS)/settings.sha

.PHONY: floorplan-chives_gbe place-chives_gbe cts-chives_gbe route-chives_gbe final-chives_gbe
.PHONY: pnr-step-chives_gbe groute-chives_gbe ir-chives_gbe
floorplan-chives_gbe: top-pnr-netlist ## top: floorplan, partitions, pins and power grid
	$(TOP_PNR_MAKE) floorplan

place-chives_gbe: top-pnr-netlist ## top: placement
	$(TOP_PNR_MAKE) place

cts-chives_gbe: top-pnr-netlist ## top: clock tree
	$(TOP_PNR_MAKE) cts

route-chives_gbe: top-pnr-netlist ## top: global and detailed route, fillers
	$(TOP_PNR_MAKE) route

final-chives_gbe: top-pnr-netlist ## top: fill, final database, DEF, netlist, SPEF and GDS
	$(TOP_PNR_MAKE) finish

# Reruns one stage of the flow on the saved result of the stage before it,
# whatever the settings' checksum says, for example
# make pnr-step-chives_gbe STEP=4_1_cts.
pnr-step-chives_gbe:
	$(TOP_PNR_MAKE) do-$(STEP)

groute-chives_gbe: ## top: global route of the placed design, spine cut and congestion
	$(TOP_PNR_MAKE) run RUN_SCRIPT=$(ROOT)/flow/chives_gbe/route_check.tcl RUN_LOG_NAME_STEM=3_grt

ir-chives_gbe: ## top: static drop estimate of the placed design
	$(TOP_PNR_MAKE) run RUN_SCRIPT=$(ROOT)/flow/chives_gbe/ir_estimate.tcl RUN_LOG_NAME_STEM=3_ir

.PHONY: clean-chives_gbe-flow
clean-chives_gbe-flow:
	rm -rf $(TOP_PNR_WORK)

# PICTURES
# laypnr writes the stage's DEF into the picture folder, so that the flow's
# own DEF of a stage is never overwritten, and OpenROAD draws it, since the picture
# needs its viewer. TOP_STAGE names the database, such as 2_floorplan or
# 3_place, TOP_IMAGE_AREA an optional part of the die in um (x1 y1 x2 y2)
# and TOP_IMAGE_RESOLUTION the um per pixel. The cells need about 0.2 um a
# pixel to be drawn, so a small copy is then scaled down from it
# (ImageMagick) to TOP_IMAGE_SHRINK.
TOP_STAGE ?= 3_place
TOP_IMAGE_AREA ?=
TOP_IMAGE_RESOLUTION ?= 0.2
TOP_IMAGE_NAME ?= $(TOP_STAGE)
TOP_IMAGE_SHRINK ?= 40%
TOP_IMAGE_DIR := $(ROOT)/$(BUILD)/chives_gbe/images
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
  $(filter %.lef,$(TOP_PNR_VIEWS))

.PHONY: image-chives_gbe
image-chives_gbe: ## top: DEF and picture of TOP_STAGE
	@mkdir -p $(TOP_IMAGE_DIR)
	TOP_DB=$(TOP_PNR_RESULTS)/$(TOP_STAGE).odb TOP_DEF=$(TOP_IMAGE_DIR)/$(TOP_STAGE).def \
	  $(LAYPNR) -threads $(TOP_PNR_THREADS) -exit flow/chives_gbe/write_def.tcl > $(TOP_IMAGE_DIR)/$(TOP_STAGE).def.log 2>&1
	TOP_DEF=$(TOP_IMAGE_DIR)/$(TOP_STAGE).def TOP_LEFS="$(TOP_LEFS)" \
	  TOP_IMAGE=$(TOP_IMAGE_DIR)/$(TOP_IMAGE_NAME).png TOP_IMAGE_RESOLUTION=$(TOP_IMAGE_RESOLUTION) \
	  TOP_IMAGE_AREA="$(TOP_IMAGE_AREA)" QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOP_PNR_THREADS) -exit flow/chives_gbe/image.tcl > $(TOP_IMAGE_DIR)/$(TOP_IMAGE_NAME).png.log 2>&1
	convert $(TOP_IMAGE_DIR)/$(TOP_IMAGE_NAME).png -resize $(TOP_IMAGE_SHRINK) -colors 32 \
	  PNG8:$(TOP_IMAGE_DIR)/$(TOP_IMAGE_NAME)_small.png
	@echo $(TOP_IMAGE_DIR)/$(TOP_IMAGE_NAME)_small.png

# STAGE REPORT
# Worst setup and hold at both corners of a saved stage, such as 4_cts or
# 5_1_grt, and its worst paths.
.PHONY: report-chives_gbe
report-chives_gbe: ## top: worst paths of TOP_STAGE at both corners
	$(TOP_PNR_MAKE) run RUN_SCRIPT=$(ROOT)/flow/chives_gbe/report_stage.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_report \
	  TOP_REPORT_STAGE=$(TOP_STAGE)

# HAND-OFF VIEWS
# The routed top's LEF and a timing view for each corner, each written by
# laypnr in a session of its own, the constraints of each mode written from
# the routed top, and with the GDS, DEF, netlist and each corner's SPEF
# gathered in build/handoff/REVISION/chives_gbe. HANDOFF_REVISION=eco takes
# the layout variant with the spill counter and the ECO revision's views.
HANDOFF_REVISION ?= base
HANDOFF_DIR      := $(ROOT)/$(BUILD)/handoff
top_handoff_variant = $(if $(filter eco,$(HANDOFF_REVISION)),$(ECO_TOP_VARIANT),base)
top_handoff_views   = $(if $(filter eco,$(HANDOFF_REVISION)),$(ECO_VIEWS_DIR),$(TOP_VIEWS_DIR))
top_handoff_slice   = $(if $(filter eco,$(HANDOFF_REVISION)),,$(if $(TOP_HANDOFF_SLICE_VIEWS),SLICE_VIEWS=$(TOP_HANDOFF_SLICE_VIEWS)))
TOP_HANDOFF_MAKE    = $(TOP_PNR_MAKE) FLOW_VARIANT=$(top_handoff_variant) TOP_VIEWS_DIR=$(top_handoff_views) $(top_handoff_slice)
TOP_HANDOFF_RESULTS = $(TOP_PNR_WORK)/results/asap7/chives_gbe/$(top_handoff_variant)
TOP_HANDOFF_OBJECTS = $(TOP_PNR_WORK)/objects/asap7/chives_gbe/$(top_handoff_variant)
TOP_HANDOFF_DIR     = $(HANDOFF_DIR)/$(HANDOFF_REVISION)/chives_gbe

.PHONY: handoff-chives_gbe
handoff-chives_gbe: ## top: hand-off views of the routed top (HANDOFF_REVISION=base or eco)
	@test -f $(TOP_HANDOFF_RESULTS)/6_final.odb || { echo "no routed top in $(TOP_HANDOFF_RESULTS)"; exit 1; }
	rm -rf $(TOP_HANDOFF_DIR)
	mkdir -p $(TOP_HANDOFF_DIR)
	$(foreach corner,slow typical fast,\
	  $(TOP_HANDOFF_MAKE) run RUN_SCRIPT=$(ROOT)/flow/chives_gbe/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	    CORNERS=$(corner) && \
	  cp $(TOP_HANDOFF_RESULTS)/chives_gbe_$(corner).lib $(TOP_HANDOFF_DIR)/ && \
	  cp $(TOP_HANDOFF_OBJECTS)/abstract_$(corner).spef $(TOP_HANDOFF_DIR)/chives_gbe_$(corner).spef &&) true
	$(foreach mode,func shift,\
	  $(TOP_HANDOFF_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(mode) \
	    MODE_SDC=$(ROOT)/constraints/chives_gbe_$(mode).sdc MODE_SDC_OUT=$(TOP_HANDOFF_DIR)/chives_gbe_$(mode).sdc &&) true
	cp $(TOP_HANDOFF_RESULTS)/6_final.gds $(TOP_HANDOFF_DIR)/chives_gbe.gds
	cp $(TOP_HANDOFF_RESULTS)/6_final.def $(TOP_HANDOFF_DIR)/chives_gbe.def
	cp $(TOP_HANDOFF_RESULTS)/6_final.v $(TOP_HANDOFF_DIR)/chives_gbe.v
	cp $(TOP_HANDOFF_RESULTS)/chives_gbe.lef $(TOP_HANDOFF_DIR)/
	ls -l $(TOP_HANDOFF_DIR)

# FLOORPLAN CHECK
.PHONY: check-floorplan-chives_gbe
check-floorplan-chives_gbe: ## hold the placed top to its floorplan and scan targets
	TOP_DB=$(TOP_PNR_RESULTS)/3_place.odb TOP_DEF=$(TOP_PNR_RESULTS)/check.def \
	  $(LAYPNR) -threads $(TOP_PNR_THREADS) -exit $(ROOT)/flow/chives_gbe/write_def.tcl > /dev/null
	python3 $(ROOT)/scripts/check_floorplan.py \
	  --def $(TOP_PNR_RESULTS)/check.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef $(TOP_VIEWS_DIR)/gbe_hash $(TOP_VIEWS_DIR)/gbe_slice \
	  --config $(ROOT)/flow/chives_gbe/config.mk \
	  --targets $(ROOT)/flow/chives_gbe/floorplan.toml

# PORTS ON PARTITION PINS
