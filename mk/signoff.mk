# SIGN-OFF
# make signoff rebuilds every level from the committed sources to GDS, the
# partitions first and their views taken afresh for the top, then the ECO
# revision on the base just routed, and runs the sign-off command on each
# level of both revisions and the project's own checks. A level's reports go
# to build/signoff/LEVEL and its output to build/signoff/LEVEL.log. The
# target fails when any level or own check fails; a level whose failures all
# stand in signoff/pending ends open and passes.
#
# The runs overlap in three lanes so that the whole target ends within about
# four hours on 15 cores; each run keeps a fixed job count, so its results
# repeat. Lane one: the slice's and the hash partition's sign-off beside the
# ECO revision's layout, then the ECO slice's sign-off and the own checks.
# Lanes two and three: the base top and the ECO top, side by side.
SIGNOFF_PENDING ?= signoff/pending
SIGNOFF_JOBS_PARTITION ?= 4
SIGNOFF_JOBS_TOP ?= 5
SIGNOFF_LEVELS := gbe_slice gbe_hash chives_gbe
SIGNOFF_ECO_LEVELS := gbe_slice_eco chives_gbe_eco
SIGNOFF_OWN_CHECKS += check-scan check-xprop check-xprop-netlist check-reset-timing \
  check-latency check-latency-alias \
  check-floorplan-gbe_slice check-floorplan-gbe_hash check-floorplan-chives_gbe

.PHONY: layout signoff own-checks signoff-level-%
layout: ## every level from its netlist to GDS, and the hand-off views
	$(MAKE) --no-print-directory final-gbe_slice
	$(MAKE) --no-print-directory abstract-gbe_slice
	$(MAKE) --no-print-directory final-gbe_hash
	$(MAKE) --no-print-directory abstract-gbe_hash
	$(MAKE) --no-print-directory views-chives_gbe
	$(MAKE) --no-print-directory final-chives_gbe
	$(MAKE) --no-print-directory handoff-chives_gbe

# A check that fails while signoff/pending lists it by name (its first
# field) is reported open, as a listed miss, and does not fail the target.
own-checks: ## the project's own checks on the routed levels
	@failed=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "own check passed: $$check"; \
	  elif awk -v c="$$check" '$$1 == c { found = 1 } END { exit !found }' $(SIGNOFF_PENDING); then \
	    echo "own check open: $$check (listed in signoff/pending)"; \
	  else \
	    echo "own check failed: $$check"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# One level's sign-off run, its output kept beside its reports.
signoff-level-%:
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of $* started $$(date -u +%H:%M:%S)"
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$* --record \
	  > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
	grep -E '^SIGNOFF ' $(BUILD)/signoff/$*.log || tail -5 $(BUILD)/signoff/$*.log; \
	echo "sign-off of $* ended $$(date -u +%H:%M:%S), status $$status"; \
	exit $$status

signoff: layout ## every level to GDS, then the sign-off command and the own checks on each, base and ECO revision
	@failed=0; \
	$(MAKE) --no-print-directory signoff-level-gbe_slice SIGNOFF_JOBS=$(SIGNOFF_JOBS_PARTITION) & slice=$$!; \
	$(MAKE) --no-print-directory signoff-level-gbe_hash SIGNOFF_JOBS=$(SIGNOFF_JOBS_PARTITION) & hash=$$!; \
	$(MAKE) --no-print-directory eco-layout > $(BUILD)/eco-layout.log 2>&1 || { tail -20 $(BUILD)/eco-layout.log; failed=1; }; \
	wait $$slice || failed=1; wait $$hash || failed=1; \
	$(MAKE) --no-print-directory signoff-level-chives_gbe SIGNOFF_JOBS=$(SIGNOFF_JOBS_TOP) & top=$$!; \
	$(MAKE) --no-print-directory signoff-level-chives_gbe_eco SIGNOFF_JOBS=$(SIGNOFF_JOBS_TOP) & top_eco=$$!; \
	$(MAKE) --no-print-directory signoff-level-gbe_slice_eco SIGNOFF_JOBS=$(SIGNOFF_JOBS_PARTITION) || failed=1; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) $(ECO_CHECKS)" || failed=1; \
	wait $$top || failed=1; wait $$top_eco || failed=1; \
	test $$failed -eq 0
