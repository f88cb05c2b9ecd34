# LAYOUT CHECKS OF THE ROUTED LEVELS
# laypnr times and measures the final results that LAYOUT_RESULTS_LEVEL name
# (mk/layout_checks.mk), one corner and mode per session, with four threads.
CHECKS_LAYPNR ?= /usr/local/bin/laypnr
CHECKS_THREADS ?= 4
TIMING_SCOPES := flat chives_gbe gbe_slice gbe_hash
TIMING_MODES := func shift
TIMING_CORNERS := slow fast

checks_environment = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  TIMING_TOP_RESULTS=$(LAYOUT_RESULTS_chives_gbe) \
  TIMING_SLICE_RESULTS=$(LAYOUT_RESULTS_gbe_slice) \
  TIMING_HASH_RESULTS=$(LAYOUT_RESULTS_gbe_hash) \
  TIMING_CONSTRAINTS=$(ROOT)/constraints \
  TIMING_REPORT_DIR=$(abspath $(CHECKS_DIR))/timing

# FLAT TIMING
# Every scope at both corners in both modes. Only the flat scope is judged;
# the levels alone give the figures that it is compared with.
.PHONY: flat-timing
flat-timing: ## flat timing of the routed top with the partitions' netlists
	@mkdir -p $(CHECKS_DIR)/timing
	@status=0; for scope in $(TIMING_SCOPES); do for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(CHECKS_DIR)/timing/$${scope}_$${mode}_$${corner}.log; \
	  $(checks_environment) TIMING_SCOPE=$$scope TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	    timeout 900 $(CHECKS_LAYPNR) -threads $(CHECKS_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl > $$log 2>&1 \
	    || { status=1; grep -q '^TIMING FAIL' $$log || echo "TIMING FAIL $$scope $$mode $$corner: no verdict, see $$log"; }; \
	  grep -h '^TIMING \(FAIL\|NOTE\|RESULT\|level\|clock\|annotation\|endpoints\)' $$log; \
	done; done; done; exit $$status

# CLOCK INSERTION AND SKEW
# The partitions first, since the top adds their insertion delay at their
# clock pins. No limit is stated for either figure, so only input that
# cannot be read fails.
define clock_run
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_LEVEL=$(1) \
	CLOCK_RESULTS=$(LAYOUT_RESULTS_$(1)) CLOCK_SDC=$(ROOT)/constraints/$(1)_func.sdc \
	CLOCK_REPORT_DIR=$(abspath $(CHECKS_DIR))/clock \
	CLOCK_PARTITION_VIEWS="gbe_hash $(LAYOUT_RESULTS_gbe_hash)/gbe_hash_slow.lib gbe_slice $(LAYOUT_RESULTS_gbe_slice)/gbe_slice_slow.lib" \
	CLOCK_PARTITION_REPORTS="$(abspath $(CHECKS_DIR))/clock/gbe_hash_clock.txt $(abspath $(CHECKS_DIR))/clock/gbe_slice_clock.txt" \
	  timeout 600 $(CHECKS_LAYPNR) -threads $(CHECKS_THREADS) -exit $(ROOT)/scripts/clock_report.tcl \
	  > $(CHECKS_DIR)/clock/$(1).log 2>&1 \
	  || { grep '^CLOCK FAIL' $(CHECKS_DIR)/clock/$(1).log || echo "CLOCK FAIL $(1): no verdict"; exit 1; }
	@grep -h '^\(insertion\|balance\|CLOCK\)' $(CHECKS_DIR)/clock/$(1).log

endef

.PHONY: clock-report
clock-report: ## clock insertion delay and skew of every routed level at SS
	@mkdir -p $(CHECKS_DIR)/clock
	@rm -f $(CHECKS_DIR)/clock/*_clock.txt
	$(foreach level,gbe_slice gbe_hash chives_gbe,$(call clock_run,$(level)))

.PHONY: layout-checks
layout-checks: ## every project check of the routed levels
	@status=0; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	exit $$status
