# CONTINUOUS INTEGRATION
# make test runs the landing checks, up to three at a time, and ends with a
# line 'N passed, N failed'. A check that can't run, because one that it
# needs failed, counts as failed. The copy with the dispatch credit, whose
# sources the sign-off configurations of the slice and the top read, is made
# first, once.

CI_DIR := $(BUILD)/ci
CI_RESULTS := $(CI_DIR)/results
CI_JOBS ?= 3

CI_CHECKS := bench xprop latency early-chives_gbe \
  place-gbe_slice constraints-gbe_slice equiv-gbe_slice early-gbe_slice floorplan-gbe_slice \
  place-gbe_hash constraints-gbe_hash early-gbe_hash

.PHONY: test
test: ## the landing checks, as CI runs them
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS)
	@$(MAKE) --no-print-directory eco-dispatch_credit > $(CI_DIR)/eco.log 2>&1 \
	  || { tail -15 $(CI_DIR)/eco.log; echo "the copy with the dispatch credit could not be made"; exit 1; }
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(addprefix $(CI_RESULTS)/,$(CI_CHECKS))
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  read verdict seconds < $(CI_RESULTS)/$$check; \
	  printf '%-24s %-5s %5s s\n' $$check $$verdict $$seconds; \
	  if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(1) check, $(2) checks that it needs, $(3) command
define ci_check
$(CI_RESULTS)/$(1): $(addprefix $(CI_RESULTS)/,$(2))
	@for need in $$(filter-out FORCE,$$^); do \
	  grep -q '^pass' $$$$need || { echo "fail 0" > $$@; echo "$(1): not run, $$$$(basename $$$$need) failed"; exit 0; }; \
	done; \
	start=$$$$(date +%s); \
	if ( $(3) ) > $(CI_DIR)/$(1).log 2>&1; then verdict=pass; else verdict=fail; fi; \
	echo "$$$$verdict $$$$(( $$$$(date +%s) - start ))" > $$@; \
	echo "$(1): $$$$verdict, log in $(CI_DIR)/$(1).log"; \
	if [ $$$$verdict = fail ]; then tail -15 $(CI_DIR)/$(1).log; fi
endef

# The layout's own make file is not safe under parallel jobs, so each check
# runs its make steps one at a time.
CI_MAKE = $(MAKE) -j1 --no-print-directory
CI_BENCH_GROUPS := lock,design,bench,coverage,mutants

# The bench runs with its mutants, which take about 11 minutes, beside the
# layout checks.
$(eval $(call ci_check,bench,,\
  signoff run signoff/chives_gbe.toml --only $(CI_BENCH_GROUPS) --out $(CI_DIR)/bench))

# The four-state run of the RTL with the reset timing, the latency monitor
# on the spread and alias runs, and the slice's own bench take seconds each,
# the handshake monitor through short core resets about a minute.
$(eval $(call ci_check,xprop,,\
  $(CI_MAKE) check-xprop check-reset-timing))

$(eval $(call ci_check,latency,,\
  $(CI_MAKE) check-latency check-latency-alias check-slice-bench check-status-reset))

$(eval $(call ci_check,early-chives_gbe,,\
  $(CI_MAKE) synth-chives_gbe && \
  signoff run signoff/chives_gbe.toml --early $(BUILD)/chives_gbe/synth/chives_gbe.v -D partitions=rtl))

# $(1) partition
define ci_partition
$$(eval $$(call ci_check,place-$(1),,\
  $$(CI_MAKE) place-$(1)))

$$(eval $$(call ci_check,constraints-$(1),place-$(1),\
  for mode in func shift; do \
    CHECK_DB=$$$$(call pnr_stage_db,$(1)) CHECK_LIBS="$$$$(SYNTH_LIBS)" \
    CHECK_SDC=constraints/$(1)_$$$$$$$$mode.sdc CHECK_REPORT=$(CI_DIR)/setup_$(1)_$$$$$$$$mode.txt \
    $$$$(PNR_EXE) -exit -no_init -threads 8 scripts/check_constraints.tcl || exit 1; \
  done))

$$(eval $$(call ci_check,early-$(1),place-$(1),\
  STAGE_DB=$$$$(call pnr_stage_db,$(1)) STAGE_DEF=$(abspath $(CI_DIR))/$(1).def \
  $$$$(PNR_EXE) -exit -no_init -threads 8 flow/common/export_def.tcl && \
  signoff run signoff/$(1).toml --early $(CI_DIR)/$(1).def))
endef

$(eval $(call ci_partition,gbe_slice))
$(eval $(call ci_partition,gbe_hash))

$(eval $(call ci_check,equiv-gbe_slice,place-gbe_slice,\
  $(CI_MAKE) equiv-gbe_slice))

$(eval $(call ci_check,floorplan-gbe_slice,place-gbe_slice,\
  $(CI_MAKE) check-floorplan-gbe_slice))
