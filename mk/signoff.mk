# SIGN-OFF
# make signoff rebuilds every level from the committed sources to GDS, the
# partitions first and their views taken afresh for the top, then runs the
# sign-off command on each level, one at a time since each takes most of the
# memory, and the project's own checks. A level's reports go to
# build/signoff/LEVEL. The target fails when any level or own check fails;
# a level whose failures all stand in signoff/pending ends open and passes.
# The ECO revision follows the base: make eco-layout builds it on the base
# just routed, and its two configurations and checks run after the base's.
SIGNOFF_JOBS ?= 8
SIGNOFF_LEVELS := gbe_slice gbe_hash chives_gbe
SIGNOFF_ECO_LEVELS := gbe_slice_eco chives_gbe_eco
SIGNOFF_OWN_CHECKS += check-scan check-xprop check-xprop-netlist check-reset-timing \
  check-latency check-latency-alias \
  check-floorplan-gbe_slice check-floorplan-gbe_hash check-floorplan-chives_gbe

.PHONY: layout signoff own-checks
layout: ## every level from its netlist to GDS, and the hand-off views
	$(MAKE) --no-print-directory final-gbe_slice
	$(MAKE) --no-print-directory abstract-gbe_slice
	$(MAKE) --no-print-directory final-gbe_hash
	$(MAKE) --no-print-directory abstract-gbe_hash
	$(MAKE) --no-print-directory views-chives_gbe
	$(MAKE) --no-print-directory final-chives_gbe
	$(MAKE) --no-print-directory handoff-chives_gbe

own-checks: ## the project's own checks on the routed levels
	@failed=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; failed=1; }; \
	done; \
	test $$failed -eq 0

signoff: layout ## every level to GDS, then the sign-off command and the own checks on each, base and ECO revision
	$(MAKE) --no-print-directory eco-layout
	@failed=0; \
	for level in $(SIGNOFF_LEVELS) $(SIGNOFF_ECO_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level --record || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) $(ECO_CHECKS)" || failed=1; \
	test $$failed -eq 0
