# HAND-OFF
# make handoff gathers the views of the base revision in
# build/handoff/base/LEVEL, the slice with the dispatch credit from that
# change's hand-off folder, and make handoff-eco those of the ECO revision
# in build/handoff/eco/LEVEL: the top with the spill counter, the slice with
# the saturating SUM from its own change's hand-off folder, and the hash
# partition as frozen.
BASE_SLICE_HANDOFF ?= $(call eco_handoff,dispatch_credit)
ECO_SLICE_HANDOFF ?= $(call eco_handoff,saturating_sum)
HANDOFF_FILES_gbe_slice = gbe_slice.gds gbe_slice.def gbe_slice.v gbe_slice.lef \
  $(foreach corner,slow typical fast,gbe_slice_$(corner).lib gbe_slice_$(corner).spef) \
  gbe_slice_func.sdc gbe_slice_shift.sdc

.PHONY: handoff handoff-eco handoff-eco-revision handoff-slice-base
# The layout is built only where the routed top is missing. A second make
# layout merges the partitions' GDS again with a new date in its header,
# which the top's flow takes for a change of its views.
handoff: ## hand-off views of every level, base revision
	@test -f $(TOP_PNR_RESULTS)/6_final.odb || $(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory handoff-slice-base
	$(MAKE) --no-print-directory handoff-gbe_hash
	$(MAKE) --no-print-directory handoff-chives_gbe HANDOFF_REVISION=base
	$(MAKE) --no-print-directory handoff-notes-base

handoff-eco: handoff ## hand-off views of every level, ECO revision
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory handoff-eco-revision

# The ECO revision's views from its routed layouts and the base's hash
# partition, without building either.
handoff-eco-revision: ## hand-off views of the ECO revision once make eco-layout and the base's views are done
	@test -f $(BUILD)/handoff/base/gbe_hash/gbe_hash.lef || { echo "no base views in $(BUILD)/handoff/base: make handoff"; exit 1; }
	$(MAKE) --no-print-directory eco-handoff-saturating_sum
	$(MAKE) --no-print-directory handoff-chives_gbe HANDOFF_REVISION=eco
	rm -rf $(BUILD)/handoff/eco/gbe_hash $(BUILD)/handoff/eco/gbe_slice
	cp -r $(BUILD)/handoff/base/gbe_hash $(BUILD)/handoff/eco/gbe_hash
	mkdir -p $(BUILD)/handoff/eco/gbe_slice
	for file in $(HANDOFF_FILES_gbe_slice); do \
	  cp $(ECO_SLICE_HANDOFF)/$$file $(BUILD)/handoff/eco/gbe_slice/ || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-notes-eco
	ls -l $(BUILD)/handoff/eco/*

# The base revision's slice is the routed base with the dispatch credit.
handoff-slice-base: ## hand-off views of the base revision's slice, the routed base with the dispatch credit
	$(MAKE) --no-print-directory eco-handoff-dispatch_credit
	rm -rf $(BUILD)/handoff/base/gbe_slice
	mkdir -p $(BUILD)/handoff/base/gbe_slice
	for file in $(HANDOFF_FILES_gbe_slice); do \
	  cp $(BASE_SLICE_HANDOFF)/$$file $(BUILD)/handoff/base/gbe_slice/ || exit 1; \
	done

# COMMITTED VIEWS
# The LEF and the Liberty of each corner of every level are committed in
# views/REVISION/LEVEL, where the chip team takes them. The sign-off's
# rebuilt check compares LEF text with its comments, so the committed file
# must equal the built one line for line. The first line of each built view,
# the writer's header that names the layout tool, is therefore replaced in
# build/handoff by a note of the make targets, and make views copies the
# files as they are. The note is the same in both revisions, so that the ECO
# revision's hash partition, the frozen base, stays equal to the base's.
VIEW_LEVELS ?= gbe_slice gbe_hash chives_gbe
handoff_target_base := handoff
handoff_target_eco := handoff-eco
view_note := generated-by: make handoff (base) or make handoff-eco (ECO revision), committed in views/ by make views or make views-eco. Do not edit.
view_files = $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib

.PHONY: handoff-notes-base handoff-notes-eco views views-eco
handoff-notes-base handoff-notes-eco: handoff-notes-%:
	@note="$(view_note)"; \
	for level in $(VIEW_LEVELS); do \
	  dir=$(BUILD)/handoff/$*/$$level; \
	  test -s $$dir/$$level.lef || { echo "no $$dir/$$level.lef: make $(handoff_target_$*)"; exit 1; }; \
	  { echo "# $$note"; sed '1{/^# generated-by: /d}' $$dir/$$level.lef; } > $$dir/$$level.lef.new || exit 1; \
	  mv $$dir/$$level.lef.new $$dir/$$level.lef; \
	  for corner in slow typical fast; do \
	    lib=$$dir/$${level}_$$corner.lib; \
	    test -s $$lib || { echo "no $$lib: make $(handoff_target_$*)"; exit 1; }; \
	    { echo "/* $$note */"; sed '1{/^\/\* generated-by: .*\*\/$$/d}' $$lib; } > $$lib.new || exit 1; \
	    mv $$lib.new $$lib; \
	  done; \
	done

# $(1) revision
define copy_views
	@for level in $(VIEW_LEVELS); do \
	  mkdir -p views/$(1)/$$level; \
	  for file in $(call view_files,$${level}); do \
	    cp $(BUILD)/handoff/$(1)/$$level/$$file views/$(1)/$$level/$$file || exit 1; \
	  done; \
	  echo "views/$(1)/$$level: $(call view_files,$${level})"; \
	done
endef

views: handoff-notes-base ## copy the base revision's LEF and Liberty from build/handoff/base into views/base
	$(call copy_views,base)

views-eco: handoff-notes-eco ## copy the ECO revision's LEF and Liberty from build/handoff/eco into views/eco
	$(call copy_views,eco)
