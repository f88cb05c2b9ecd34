# PLACE AND ROUTE OF THE PARTITIONS
# laypnr runs the OpenROAD-flow-scripts stages on the synthesized netlist.
PNR_EXE     ?= /usr/local/bin/laypnr
FLOW_HOME   ?= /opt/orfs/flow
PNR_LEVELS  := gbe_slice gbe_hash

pnr_work    = $(ROOT)/build/$(1)/flow
pnr_results = $(ROOT)/build/$(1)/flow/results/asap7/$(1)/base
pnr_reports = $(ROOT)/build/$(1)/flow/reports/asap7/$(1)/base
pnr_netlist = $(or $(PNR_NETLIST),$(ROOT)/build/$(1)/synth/$(1).v)
pnr_sdc     = $(or $(PNR_SDC),$(ROOT)/constraints/$(1)_func.sdc)

# The netlist and constraints stand in for the flow's own synthesis, which
# make must then never rerun, so a new netlist or constraints file starts it
# again from the start. The flow does not follow its own settings or hooks
# either, so a change to them starts it again from the netlist's database,
# which holds the cell views, and makes the GDS merge's technology file
# again, which names the cell views' LEFs: a hash partition that took SLVT
# cells on kept the old file and merged those cells flipped in the wrong
# place. Runs on one partition
# take turns on its build folder, and the flow's stages run one at a time,
# since its make file is not safe under parallel jobs.
# After detailed routing, timing is repaired once more on extracted wires.
PNR_ROUTE_REPAIR = $(ROOT)/tools/route_repair.tcl

# A late change takes its resynthesized netlist into the routed database
# with this hook (mk/eco.mk).
PNR_ECO_NETLIST = $(ROOT)/tools/eco_netlist.tcl

pnr_make = cd $(call pnr_work,$(1)) && flock $(call pnr_work,$(1))/.lock $(MAKE) -j1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  SDC_FILE=$(call pnr_sdc,$(1)) \
  OPENROAD_EXE=$(PNR_EXE) \
  POST_DETAIL_ROUTE_TCL=$(PNR_ROUTE_REPAIR) \
  -o $(call pnr_results,$(1))/1_2_yosys.v \
  -o $(call pnr_results,$(1))/1_2_yosys.sdc

define pnr_inputs
	$(if $(PNR_NETLIST),,$(MAKE) --no-print-directory synth-$(1))
	@test -f $(call pnr_sdc,$(1)) || { echo "no constraints: $(call pnr_sdc,$(1))"; exit 1; }
	mkdir -p $(call pnr_results,$(1))
	cmp -s $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v \
	  && cmp -s $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc \
	  || { rm -f $(call pnr_results,$(1))/[1-6]_*; \
	       cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v; \
	       cp $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc; }
	sha256sum $(ROOT)/flow/common/*.tcl $(ROOT)/flow/common/*.mk $(ROOT)/flow/$(1)/*.tcl $(ROOT)/flow/$(1)/*.mk $(ROOT)/tools/*.tcl > $(call pnr_results,$(1))/settings.sha.new
	cmp -s $(call pnr_results,$(1))/settings.sha.new $(call pnr_results,$(1))/settings.sha \
	  || rm -f $(call pnr_results,$(1))/1_synth.* $(call pnr_results,$(1))/2_* $(call pnr_results,$(1))/3_* \
	       $(ROOT)/build/$(1)/flow/objects/asap7/$(1)/base/klayout*.lyt
	mv $(call pnr_results,$(1))/settings.sha.new $(call pnr_results,$(1))/settings.sha
endef

# STAGES
.PHONY: $(addprefix floorplan-,$(PNR_LEVELS)) $(addprefix place-,$(PNR_LEVELS))
.PHONY: $(addprefix global-place-,$(PNR_LEVELS))
.PHONY: $(addprefix cts-,$(PNR_LEVELS)) $(addprefix groute-,$(PNR_LEVELS))
.PHONY: $(addprefix route-,$(PNR_LEVELS)) $(addprefix final-,$(PNR_LEVELS))

$(addprefix floorplan-,$(PNR_LEVELS)): floorplan-%: ## floorplan, pins, grid and scan flops of a partition
	$(call pnr_inputs,$*)
	$(call pnr_make,$*) floorplan

$(addprefix global-place-,$(PNR_LEVELS)): global-place-%: ## a partition through global placement and scan stitching
	$(call pnr_inputs,$*)
	$(call pnr_make,$*) $(call pnr_results,$*)/3_3_place_gp.odb

$(addprefix place-,$(PNR_LEVELS)): place-%: ## a partition through detailed placement
	$(call pnr_inputs,$*)
	$(call pnr_make,$*) place

$(addprefix cts-,$(PNR_LEVELS)): cts-%: ## a partition through the clock tree and its timing repair
	$(call pnr_inputs,$*)
	$(call pnr_make,$*) cts

$(addprefix groute-,$(PNR_LEVELS)): groute-%: ## a partition through global routing and its repair
	$(call pnr_inputs,$*)
	$(call pnr_make,$*) grt

$(addprefix route-,$(PNR_LEVELS)): route-%: ## a partition through detailed routing and fillers
	$(call pnr_inputs,$*)
	$(call pnr_make,$*) route

# The sign-off configuration reads the final DEF and GDS from
# build/LEVEL/final. A file is copied only when it differs, since a late
# change's layout target makes this one again while a sign-off run may be
# reading the copy.
$(addprefix final-,$(PNR_LEVELS)): final-%: ## a routed partition's final database, DEF, netlist and GDS
	$(call pnr_inputs,$*)
	$(call pnr_make,$*) finish
	mkdir -p $(ROOT)/build/$*/final
	for kind in def gds v; do \
	  cmp -s $(call pnr_results,$*)/6_final.$$kind $(ROOT)/build/$*/final/$*.$$kind \
	    || cp $(call pnr_results,$*)/6_final.$$kind $(ROOT)/build/$*/final/$*.$$kind || exit 1; \
	done

# Reruns one stage of the flow on the saved result of the stage before it,
# for example make pnr-step-gbe_slice STEP=3_3_place_gp.
$(addprefix pnr-step-,$(PNR_LEVELS)): pnr-step-%:
	$(call pnr_make,$*) do-$(STEP)

# Runs a script of one's own on the saved stages of a partition, for
# example make pnr-run-gbe_slice RUN_TCL=eco/saturating_sum/placed_trial.tcl
$(addprefix pnr-run-,$(PNR_LEVELS)): pnr-run-%:
	@test -f "$(RUN_TCL)" || { echo "no script: $(RUN_TCL)"; exit 1; }
	$(call pnr_make,$*) run RUN_SCRIPT=$(abspath $(RUN_TCL)) RUN_LOG_NAME_STEM=$(basename $(notdir $(RUN_TCL)))

# CHECKS AND REPORTS
# The floorplan check reads the newer of the two placed stages as DEF.
pnr_stage_db = $(firstword $(shell ls -t $(call pnr_results,$(1))/3_5_place_dp.odb $(call pnr_results,$(1))/3_3_place_gp.odb 2>/dev/null))

$(addprefix check-floorplan-,$(PNR_LEVELS)): check-floorplan-%: ## hold a placed partition to its floorplan and scan targets
	@test -n "$(call pnr_stage_db,$*)" || { echo "no placed stage of $*"; exit 1; }
	STAGE_DB=$(call pnr_stage_db,$*) STAGE_DEF=$(call pnr_results,$*)/check.def \
	  $(PNR_EXE) -exit -no_init -threads 8 $(ROOT)/flow/common/export_def.tcl
	python3 $(ROOT)/scripts/check_floorplan.py \
	  --def $(call pnr_results,$*)/check.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef \
	  --config $(ROOT)/flow/$*/config.mk \
	  --targets $(ROOT)/flow/$*/floorplan.toml

$(addprefix timing-placed-,$(PNR_LEVELS)): timing-placed-%: ## placed timing report of a partition
	$(call pnr_make,$*) run RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_timing

$(addprefix timing-routed-,$(PNR_LEVELS)): timing-routed-%: ## routed timing of a partition on extracted parasitics
	$(call pnr_make,$*) run RUN_SCRIPT=$(ROOT)/flow/common/report_routed.tcl RUN_LOG_NAME_STEM=6_timing

$(addprefix congestion-placed-,$(PNR_LEVELS)): congestion-placed-%: ## global route of a placed partition for its overflow
	$(call pnr_make,$*) run RUN_SCRIPT=$(ROOT)/flow/common/report_congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# ABSTRACTS
# Each corner's timing view is written in a session of its own, since a view
# written with both corners loaded takes the slow clock-to-output. The views
# come from the routed database, or from another stage given as
# ABSTRACT_SOURCE (3_place for an early top).
PNR_ABSTRACT_SOURCE ?= 6_final

$(addprefix abstract-,$(PNR_LEVELS)): abstract-%: ## LEF and per-corner Liberty of a routed partition
	$(foreach corner,slow typical fast,\
	  $(call pnr_make,$*) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	    CORNERS=$(corner) ABSTRACT_SOURCE=$(PNR_ABSTRACT_SOURCE) &&) true

# PLACED NETLIST
# The equivalence rules take the placed netlist, scan chains stitched, as the
# last netlist of each partition.
define pnr_placed_netlist
PLACED_NETLIST_$(1) := $(call pnr_results,$(1))/3_place.v

$(call pnr_results,$(1))/3_place.v: FORCE
	$(MAKE) --no-print-directory place-$(1)
	test $$@ -nt $(call pnr_results,$(1))/3_place.odb \
	  || STAGE_DB=$(call pnr_results,$(1))/3_place.odb STAGE_NETLIST=$$@ \
	     $(PNR_EXE) -exit -no_init -threads 8 $(ROOT)/flow/common/export_def.tcl
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_placed_netlist,$(level))))

# HAND-OFF VIEWS
# A routed partition's GDS, DEF, netlist, LEF, timing view and SPEF of each
# corner (each corner's written by laypnr in a session of its own) and the
# constraints of each mode, gathered in build/handoff/base/LEVEL.
pnr_objects = $(ROOT)/build/$(1)/flow/objects/asap7/$(1)/base
pnr_handoff = $(ROOT)/build/handoff/base/$(1)

$(addprefix handoff-,$(PNR_LEVELS)): handoff-%: ## hand-off views of a routed partition
	@test -f $(call pnr_results,$*)/6_final.odb || { echo "no routed $* in $(call pnr_results,$*)"; exit 1; }
	rm -rf $(call pnr_handoff,$*)
	mkdir -p $(call pnr_handoff,$*)
	$(MAKE) --no-print-directory abstract-$*
	$(foreach corner,slow typical fast,\
	  cp $(call pnr_results,$*)/$*_$(corner).lib $(call pnr_handoff,$*)/ && \
	  cp $(call pnr_objects,$*)/abstract_$(corner).spef $(call pnr_handoff,$*)/$*_$(corner).spef &&) true
	$(foreach mode,func shift,\
	  $(call pnr_make,$*) run RUN_SCRIPT=$(ROOT)/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(mode) \
	    MODE_SDC=$(ROOT)/constraints/$*_$(mode).sdc MODE_SDC_OUT=$(call pnr_handoff,$*)/$*_$(mode).sdc &&) true
	cp $(call pnr_results,$*)/6_final.gds $(call pnr_handoff,$*)/$*.gds
	cp $(call pnr_results,$*)/6_final.def $(call pnr_handoff,$*)/$*.def
	cp $(call pnr_results,$*)/6_final.v $(call pnr_handoff,$*)/$*.v
	cp $(call pnr_results,$*)/$*.lef $(call pnr_handoff,$*)/
	ls -l $(call pnr_handoff,$*)
