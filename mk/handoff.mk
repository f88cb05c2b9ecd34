# HAND-OFF
# make handoff gathers the views of the base revision in
# build/handoff/base/LEVEL, and make handoff-eco those of the ECO revision
# in build/handoff/eco/LEVEL: the top with the spill counter, the slice with
# the saturating SUM from its own change's hand-off folder, and the hash
# partition as frozen.
ECO_SLICE_HANDOFF ?= $(call eco_handoff,saturating_sum)
HANDOFF_FILES_gbe_slice = gbe_slice.gds gbe_slice.def gbe_slice.v gbe_slice.lef \
  $(foreach corner,slow typical fast,gbe_slice_$(corner).lib gbe_slice_$(corner).spef) \
  gbe_slice_func.sdc gbe_slice_shift.sdc

.PHONY: handoff handoff-eco
# The layout is built only where the routed top is missing. A second make
# layout merges the partitions' GDS again with a new date in its header,
# which the top's flow takes for a change of its views.
handoff: ## hand-off views of every level, base revision
	@test -f $(TOP_PNR_RESULTS)/6_final.odb || $(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory handoff-gbe_slice
	$(MAKE) --no-print-directory handoff-gbe_hash
	$(MAKE) --no-print-directory handoff-chives_gbe HANDOFF_REVISION=base

handoff-eco: handoff ## hand-off views of every level, ECO revision
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-handoff-saturating_sum
	$(MAKE) --no-print-directory handoff-chives_gbe HANDOFF_REVISION=eco
	rm -rf $(BUILD)/handoff/eco/gbe_hash $(BUILD)/handoff/eco/gbe_slice
	cp -r $(BUILD)/handoff/base/gbe_hash $(BUILD)/handoff/eco/gbe_hash
	mkdir -p $(BUILD)/handoff/eco/gbe_slice
	for file in $(HANDOFF_FILES_gbe_slice); do \
	  cp $(ECO_SLICE_HANDOFF)/$$file $(BUILD)/handoff/eco/gbe_slice/ || exit 1; \
	done
	ls -l $(BUILD)/handoff/eco/*
