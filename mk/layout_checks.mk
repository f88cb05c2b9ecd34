# LAYOUT TARGETS
# Utilization, Vt mix and channels of each routed level, from its final DEF.
# The final results are read under CHECK_SOURCE, as for the other own checks,
# or from the folder that LAYOUT_RESULTS_LEVEL names.
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECK_SOURCE ?= $(BUILD)
LAYOUT_LEVELS := gbe_slice gbe_hash chives_gbe
$(foreach level,$(LAYOUT_LEVELS),\
  $(eval LAYOUT_RESULTS_$(level) ?= $(abspath $(CHECK_SOURCE))/$(level)/flow/results/asap7/$(level)/base))

# Targets of the requirements: utilization at RTL freeze, which we read as
# the least that a routed level may fill, SLVT at most 32% of cells, and top
# channels no wider than 12 um. The top has no utilization target. Its
# floorplan targets declare the spine arms, the gaps that may be wider.
TARGETS_SLVT_MAX := 0.32
TARGETS_gbe_slice := --utilization 0.52
TARGETS_gbe_hash := --utilization 0.50
TARGETS_chives_gbe := --channel-masters gbe_hash gbe_slice --channel-max 12 --aspect 1.2 \
  --floorplan $(ROOT)/flow/chives_gbe/floorplan.toml
TARGETS_LEFS_chives_gbe := $(LAYOUT_RESULTS_gbe_slice) $(LAYOUT_RESULTS_gbe_hash)

.PHONY: check-targets $(addprefix check-targets-,$(LAYOUT_LEVELS))
check-targets: ## utilization, SLVT share, channels and the top's outline of every routed level
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  $(MAKE) --no-print-directory check-targets-$$level || status=1; \
	done; exit $$status

$(addprefix check-targets-,$(LAYOUT_LEVELS)): check-targets-%:
	@mkdir -p $(CHECKS_DIR)
	python3 $(ROOT)/scripts/check_targets.py --level $* \
	  --def $(LAYOUT_RESULTS_$*)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef $(TARGETS_LEFS_$*) \
	  --config $(ROOT)/flow/$*/config.mk \
	  --slvt-max $(TARGETS_SLVT_MAX) $(TARGETS_$*) \
	  | tee $(CHECKS_DIR)/targets_$*.txt; exit $${PIPESTATUS[0]}

SIGNOFF_OWN_CHECKS += $(addprefix check-targets-,$(LAYOUT_LEVELS)) clock-report flat-timing

# CONGESTION PICTURE
# The placed partition beside the gcells that the global route of make
# congestion-placed-LEVEL left over the router's derated capacity.
CONGESTION_LEVELS := gbe_slice gbe_hash

.PHONY: $(addprefix congestion-picture-,$(CONGESTION_LEVELS))
$(addprefix congestion-picture-,$(CONGESTION_LEVELS)): congestion-picture-%: ## picture of a placed partition and its congestion
	@test -f $(call pnr_reports,$*)/3_congestion.rpt || { echo "no congestion report of $*"; exit 1; }
	STAGE_DB=$(call pnr_results,$*)/3_place.odb STAGE_DEF=$(call pnr_results,$*)/3_place.def \
	  $(PNR_EXE) -exit -no_init -threads 4 $(ROOT)/flow/common/export_def.tcl
	python3 $(ROOT)/scripts/congestion_picture.py --def $(call pnr_results,$*)/3_place.def \
	  --report $(call pnr_reports,$*)/3_congestion.rpt --output $(BUILD)/$*/congestion.png
