# CONTINUOUS INTEGRATION
# make test runs the landing checks, up to three at a time, and ends with a
# line 'N passed, N failed'. A check that can't run, because one that it
# needs failed, counts as failed.

CI_DIR := $(BUILD)/ci
CI_RESULTS := $(CI_DIR)/results
CI_JOBS ?= 3

CI_CHECKS := bench early-gbe_hash early-chives_gbe place-gbe_slice \
  constraints-gbe_slice equiv-gbe_slice early-gbe_slice floorplan-gbe_slice

.PHONY: test
test: ## the landing checks, as CI runs them
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS)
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
CI_SLICE_DEF := $(CI_DIR)/gbe_slice.def
CI_BENCH_GROUPS := lock,design,bench

$(eval $(call ci_check,bench,,\
  signoff run signoff/chives_gbe.toml --only $(CI_BENCH_GROUPS) --out $(CI_DIR)/bench))

$(eval $(call ci_check,early-gbe_hash,,\
  $(CI_MAKE) synth-gbe_hash && \
  signoff run signoff/gbe_hash.toml --early $(BUILD)/gbe_hash/synth/gbe_hash.v))

$(eval $(call ci_check,early-chives_gbe,,\
  $(CI_MAKE) synth-chives_gbe && \
  signoff run signoff/chives_gbe.toml --early $(BUILD)/chives_gbe/synth/chives_gbe.v -D partitions=rtl))

$(eval $(call ci_check,place-gbe_slice,,\
  $(CI_MAKE) place-gbe_slice))

$(eval $(call ci_check,constraints-gbe_slice,place-gbe_slice,\
  for mode in func shift; do \
    CHECK_DB=$$(call pnr_stage_db,gbe_slice) CHECK_LIBS="$$(SYNTH_LIBS)" \
    CHECK_SDC=constraints/gbe_slice_$$$$mode.sdc CHECK_REPORT=$(CI_DIR)/setup_gbe_slice_$$$$mode.txt \
    $$(PNR_EXE) -exit -no_init -threads 8 scripts/check_constraints.tcl || exit 1; \
  done))

$(eval $(call ci_check,equiv-gbe_slice,place-gbe_slice,\
  $(CI_MAKE) equiv-gbe_slice))

$(eval $(call ci_check,early-gbe_slice,place-gbe_slice,\
  STAGE_DB=$$(call pnr_stage_db,gbe_slice) STAGE_DEF=$(abspath $(CI_SLICE_DEF)) \
  $$(PNR_EXE) -exit -no_init -threads 8 flow/common/export_def.tcl && \
  signoff run signoff/gbe_slice.toml --early $(CI_SLICE_DEF)))

$(eval $(call ci_check,floorplan-gbe_slice,place-gbe_slice,\
  $(CI_MAKE) check-floorplan-gbe_slice))
