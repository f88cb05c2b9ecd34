# SIGN-OFF
# make signoff rebuilds every level from the committed sources to GDS, the
# partitions first and their views taken afresh for the top, then the ECO
# revision on the base just routed, with the hand-off views of both
# revisions, and runs the sign-off command on each level of both revisions
# and the project's own checks. Each level's rebuilt check holds the
# committed views in views/ to the hand-off views just built. A level's
# reports go to build/signoff/LEVEL and its output to
# build/signoff/LEVEL.log. The target fails when any level or own check
# fails, and a level whose failures all stand in signoff/pending ends open
# and passes.
#
# The base revision's slice is the routed base with the dispatch credit, a
# late change made in the layout step, whose own checks join the base's. The
# routed base's own abstract and timing views are still written, since the
# top's frozen layout is made against them.
#
# The runs overlap in three lanes so that the whole target ends within about
# three hours on 15 cores. Each run keeps a fixed job count, so its results
# repeat. A top's DRC checks one window a job and is most of its run, so
# the tops get seven jobs each once the partitions are done.
#   lane one:   slice (4 jobs), then the base top (7)
#   lane two:   hash partition (4), then the own checks
#   lane three: ECO revision's layout and hand-off views, ECO slice (4),
#               then the ECO top (7)
# A top starts only once the runs of its partitions have ended with PASS or
# OPEN: the base top after the slice and the hash partition, the ECO top
# after the ECO slice and the hash partition. A top's levels check reads
# their verdicts and its power takes their figures, so a top started beside
# them fails levels and reads the slices' power from Liberty alone. The own
# checks start once the ECO slice has ended, beside the two tops.
SIGNOFF_PENDING ?= signoff/pending
SIGNOFF_JOBS_PARTITION ?= 4
SIGNOFF_JOBS_TOP ?= 7
SIGNOFF_LEVELS := gbe_slice gbe_hash chives_gbe
SIGNOFF_ECO_LEVELS := gbe_slice_eco chives_gbe_eco
SIGNOFF_OWN_CHECKS += check-scan check-xprop check-xprop-netlist check-reset-timing \
  check-latency check-latency-alias check-status-reset eco-spread-full-rate eco-spread-long-keys \
  check-floorplan-gbe_slice check-floorplan-gbe_hash check-floorplan-chives_gbe \
  $(BASE_ECO_CHECKS)

.PHONY: layout signoff signoff-record own-checks signoff-level-%
layout: ## every level from its netlist to GDS, and the hand-off views
	$(MAKE) --no-print-directory final-gbe_slice
	$(MAKE) --no-print-directory abstract-gbe_slice
	$(MAKE) --no-print-directory eco-layout-dispatch_credit
	$(MAKE) --no-print-directory handoff-slice-base
	$(MAKE) --no-print-directory final-gbe_hash
	$(MAKE) --no-print-directory handoff-gbe_hash
	$(MAKE) --no-print-directory views-chives_gbe
	$(MAKE) --no-print-directory final-chives_gbe
	$(MAKE) --no-print-directory handoff-chives_gbe
	$(MAKE) --no-print-directory handoff-notes-base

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

# One level's sign-off run, its output kept beside its reports. Its record
# check compares the main figures with runs/signoff.csv, and a level without
# rows there fails it. SIGNOFF_RECORD=1 (or make signoff-record for every
# level) writes the run's figures to that file instead, after a change that
# moves them, and the file is then committed.
SIGNOFF_RECORD ?=
signoff_record_option = $(if $(filter 1,$(SIGNOFF_RECORD)),--record)

# The partitions are judged at the release bars, where only a level's design
# bench counts and nothing may be open. The tops keep the plain run, since
# their mutant score stands open in signoff/pending and an open item fails a
# release. A run that writes the record is a plain run, as the sign-off
# command takes --record or --release but not both. SIGNOFF_RELEASE_LEVELS=
# (empty) gives plain runs at every level.
SIGNOFF_RELEASE_LEVELS ?= gbe_slice gbe_hash gbe_slice_eco
signoff_release_option = $(if $(filter 1,$(SIGNOFF_RECORD)),,$(if $(filter $(1),$(SIGNOFF_RELEASE_LEVELS)),--release))

signoff-level-%:
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of $* started $$(date -u +%H:%M:%S)$(if $(call signoff_release_option,$*), at the release bars)"
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$* $(signoff_record_option) $(call signoff_release_option,$*) \
	  > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
	grep -E '^SIGNOFF ' $(BUILD)/signoff/$*.log || tail -5 $(BUILD)/signoff/$*.log; \
	echo "sign-off of $* ended $$(date -u +%H:%M:%S), status $$status"; \
	exit $$status

signoff: layout ## every level to GDS, then the sign-off command and the own checks on each, base and ECO revision
	@failed=0; top=; eco_top=; \
	$(MAKE) --no-print-directory signoff-level-gbe_slice SIGNOFF_JOBS=$(SIGNOFF_JOBS_PARTITION) & slice=$$!; \
	$(MAKE) --no-print-directory signoff-level-gbe_hash SIGNOFF_JOBS=$(SIGNOFF_JOBS_PARTITION) & hash=$$!; \
	if { $(MAKE) --no-print-directory eco-layout && $(MAKE) --no-print-directory handoff-eco-revision; } \
	  > $(BUILD)/eco-layout.log 2>&1; then \
	  $(MAKE) --no-print-directory signoff-level-gbe_slice_eco SIGNOFF_JOBS=$(SIGNOFF_JOBS_PARTITION) & eco_slice=$$!; \
	else \
	  tail -20 $(BUILD)/eco-layout.log; echo "ECO layout or its hand-off views failed, see $(BUILD)/eco-layout.log"; failed=1; eco_slice=; \
	fi; \
	wait $$hash; hash_status=$$?; wait $$slice; slice_status=$$?; \
	if [ $$slice_status -eq 0 ] && [ $$hash_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory signoff-level-chives_gbe SIGNOFF_JOBS=$(SIGNOFF_JOBS_TOP) & top=$$!; \
	else \
	  echo "sign-off of chives_gbe not started: gbe_slice or gbe_hash did not pass"; failed=1; \
	fi; \
	eco_slice_status=1; if [ -n "$$eco_slice" ]; then wait $$eco_slice; eco_slice_status=$$?; fi; \
	if [ $$eco_slice_status -eq 0 ] && [ $$hash_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory signoff-level-chives_gbe_eco SIGNOFF_JOBS=$(SIGNOFF_JOBS_TOP) & eco_top=$$!; \
	else \
	  echo "sign-off of chives_gbe_eco not started: gbe_slice_eco or gbe_hash did not pass"; failed=1; \
	fi; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) $(ECO_CHECKS)" || failed=1; \
	if [ -n "$$top" ]; then wait $$top || failed=1; fi; \
	if [ -n "$$eco_top" ]; then wait $$eco_top || failed=1; fi; \
	test $$failed -eq 0

signoff-record: ## make signoff, writing each level's main figures to runs/signoff.csv instead of comparing them
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=1
