# LAYOUT TARGETS
# Utilization, Vt mix and channels of each routed level, from its final DEF.
# The final results are read under CHECK_SOURCE, as for the other own checks,
# or from the folder that LAYOUT_RESULTS_LEVEL names. The base revision's
# slice is the layout variant with the dispatch credit.
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECK_SOURCE ?= $(BUILD)
LAYOUT_LEVELS := gbe_slice gbe_hash chives_gbe
LAYOUT_RESULTS_gbe_slice ?= $(abspath $(CHECK_SOURCE))/gbe_slice/flow/results/asap7/gbe_slice/eco_dispatch_credit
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

# BAD INPUTS OF THE CHANNEL CHECK
# Two tops derived from the routed top, on which the targets check must fail:
# an empty vertical arm about 44 um wide and a 12.5 um channel along the east
# edge. The routed top itself must pass its arms and channels. The routed top
# is not built in CI, so this runs by hand after make layout.
TARGETS_BAD_DIR := $(CHECKS_DIR)/targets_bad_inputs
TARGETS_BAD_CASES := empty_arm:'^FAIL  chives_gbe spine arm vertical: ' \
  wide_channel:'^FAIL  chives_gbe channel: 12.500 um from u_slice[13] to the east die edge'
targets_top_check = python3 $(ROOT)/scripts/check_targets.py --level chives_gbe \
  --lef $(FLOW_HOME)/platforms/asap7/lef $(TARGETS_LEFS_chives_gbe) \
  --config $(ROOT)/flow/chives_gbe/config.mk --slvt-max $(TARGETS_SLVT_MAX) $(TARGETS_chives_gbe)

.PHONY: check-targets-bad-inputs
check-targets-bad-inputs: ## the targets check seen to fail on an empty vertical arm and a 12.5 um channel
	@mkdir -p $(TARGETS_BAD_DIR)
	python3 $(ROOT)/scripts/targets_bad_inputs.py --def $(LAYOUT_RESULTS_chives_gbe)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef $(TARGETS_LEFS_chives_gbe) \
	  --floorplan $(ROOT)/flow/chives_gbe/floorplan.toml --out $(TARGETS_BAD_DIR)
	@status=0; \
	$(targets_top_check) --def $(LAYOUT_RESULTS_chives_gbe)/6_final.def > $(TARGETS_BAD_DIR)/routed.txt; \
	if grep -E '^FAIL  chives_gbe (spine|channel|could not)' $(TARGETS_BAD_DIR)/routed.txt; then \
	  echo "routed top: arms or channels fail"; status=1; \
	else grep -E '^PASS  chives_gbe spine arm' $(TARGETS_BAD_DIR)/routed.txt; echo "routed top: arms and channels pass"; fi; \
	for case in $(TARGETS_BAD_CASES); do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  $(targets_top_check) --def $(TARGETS_BAD_DIR)/$$name.def > $(TARGETS_BAD_DIR)/$$name.txt; verdict=$$?; \
	  if [ $$verdict -ne 0 ] && grep -E "$$expected" $(TARGETS_BAD_DIR)/$$name.txt; then \
	    echo "$$name: the check fails, as it must"; \
	  else echo "$$name: the check did not fail (exit $$verdict), see $(TARGETS_BAD_DIR)/$$name.txt"; status=1; fi; \
	done; exit $$status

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
