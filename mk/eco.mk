# LATE CHANGES
# make eco-NAME copies the checked-out files to build/eco/NAME/tree and
# applies the patches of eco/NAME to that copy in name order. The frozen
# sources are never patched. A patch that needs an offset or fuzz to apply
# stops the target, so a patch that no longer matches the frozen RTL is
# found at once. The copy's own build folder is kept between runs.
ECO_DIR   := $(BUILD)/eco
ECO_SETS  := $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard eco/*/*.patch)))))
ECO_NAMES := $(ECO_SETS) revision
ECO_JOBS  ?= 4

eco_tree = $(abspath $(ECO_DIR)/$(1)/tree)

# The dispatch credit is part of the base revision's slice since release
# 1.3, so every later change's copy holds it first. The ECO revision's copy
# holds all three changes, each change's patches applied in turn. A patch of
# a later change may then apply at an offset, since an earlier one has added
# lines to a file that both touch, but never with fuzz.
eco_sets_saturating_sum := dispatch_credit saturating_sum
eco_sets_spill_counter  := dispatch_credit spill_counter
eco_sets_revision       := dispatch_credit saturating_sum spill_counter
eco_patches = $(foreach set,$(or $(eco_sets_$(1)),$(1)),$(sort $(wildcard eco/$(set)/*.patch)))
eco_slips_saturating_sum := fuzz|Reversed|ignored
eco_slips_spill_counter  := fuzz|Reversed|ignored
eco_slips_revision       := fuzz|Reversed|ignored
eco_slips = $(or $(eco_slips_$(1)),offset|fuzz|Reversed|ignored)

# Levels that each change touches, for its synthesis
eco_levels_dispatch_credit := gbe_slice
eco_levels_saturating_sum := gbe_slice
eco_levels_spill_counter  := chives_gbe
eco_levels_revision       := gbe_slice chives_gbe

# Testbench runs that a change adds or extends. Their cases are written in
# the copy by its own generator, after the patches, and its model checks
# them there. The saturating SUM's streams close r4_stream_barrier, since
# sign-off's bench takes at most twelve runs, and the wrap of the arena
# spill counter is a run of make bench alone, too long for sign-off's.
eco_cases_saturating_sum := r4_stream_barrier
eco_cases_spill_counter  := wrap_arena_spills
eco_cases_revision       := r4_stream_barrier wrap_arena_spills

.PHONY: $(addprefix eco-,$(ECO_NAMES))
$(addprefix eco-,$(ECO_NAMES)): eco-%: ## copy the sources and apply the patches of eco/NAME (revision: both changes)
	@test -n "$(call eco_patches,$*)" || { echo "eco/$* holds no patch"; exit 1; }
	mkdir -p $(call eco_tree,$*)
	find $(call eco_tree,$*) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z | tar -c --null -T - -f - | tar -x -C $(call eco_tree,$*) -f -
	@for patch in $(call eco_patches,$*); do \
	  log=$(ECO_DIR)/$*/$$(basename $$(dirname $$patch))_$$(basename $$patch .patch).log; \
	  if ! patch -d $(call eco_tree,$*) -p1 --dry-run --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1; then \
	    cat $$log; echo "$$patch: does not apply"; exit 1; \
	  fi; \
	  if grep -q -E '$(call eco_slips,$*)' $$log; then \
	    cat $$log; echo "$$patch: applies only with an offset or fuzz"; exit 1; \
	  fi; \
	  patch -d $(call eco_tree,$*) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  echo "$$patch: applies cleanly"; \
	done
	cd $(call eco_tree,$*) && python3 model/gbe_ref.py
	$(if $(eco_cases_$*),cd $(call eco_tree,$*) && python3 tests/gen_cases.py $(eco_cases_$*))
	python3 -c "$$eco_design_json" $(ECO_DIR)/$*/tree $(ECO_DIR)/$*/design.json
	python3 scripts/eco_design.py --copy $(ECO_DIR)/$*/tree --design designs/gbe_slice.json \
	  --out $(ECO_DIR)/$*/gbe_slice.json

# The sign-off configuration of a change reads its design from
# build/eco/NAME/design.json, the copy's own with every path leading into
# the copy, since sign-off reads paths from the project's root, and a
# slice's from build/eco/NAME/gbe_slice.json, written the same way.
define eco_design_json
import json, sys
tree, target = sys.argv[1], sys.argv[2]
design = json.load(open(tree + "/design.json"))
inside = lambda path: tree + "/" + path
design["files"] = [inside(path) for path in design["files"]]
design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
json.dump(design, open(target, "w"), indent=2)
endef
export eco_design_json

# The copy is a whole checkout, so the project's own targets run in it
# unchanged and write to the copy's build folder.
eco_make = $(MAKE) --no-print-directory -C $(call eco_tree,$(1))

.PHONY: $(addprefix eco-synth-,$(ECO_NAMES))
$(addprefix eco-synth-,$(ECO_NAMES)): eco-synth-%: eco-% ## synthesize the levels that a change touches, from its patched copy
	$(foreach level,$(eco_levels_$*),$(call eco_make,$*) synth-$(level) SYNTH_THREADS=$(ECO_JOBS) &&) true

.PHONY: $(addprefix eco-bench-,$(ECO_NAMES))
$(addprefix eco-bench-,$(ECO_NAMES)): eco-bench-%: eco-% ## run the patched testbench on the patched RTL
	$(call eco_make,$*) bench THREADS=$(ECO_JOBS)

.PHONY: $(addprefix eco-place-,$(ECO_NAMES))
$(addprefix eco-place-,$(ECO_NAMES)): eco-place-%: eco-synth-% ## place each partition that a change touches and report its placed timing
	$(foreach level,$(filter-out chives_gbe,$(eco_levels_$*)),\
	  $(call eco_make,$*) place-$(level) NUM_CORES=$(ECO_JOBS) && \
	  $(call eco_make,$*) timing-placed-$(level) NUM_CORES=$(ECO_JOBS) &&) true

# The saturating SUM edited into this checkout's own slice placement, timed
# after each repair step (reports eco_trial_*.rpt beside the placed reports)
.PHONY: eco-trial-saturating_sum
eco-trial-saturating_sum: ## time the saturating SUM edited into the frozen slice placement
	$(MAKE) --no-print-directory place-gbe_slice NUM_CORES=$(ECO_JOBS)
	$(MAKE) --no-print-directory pnr-run-gbe_slice RUN_TCL=eco/saturating_sum/placed_trial.tcl NUM_CORES=$(ECO_JOBS)

# ECO REVISION OF THE SLICE
# The saturating SUM is taken into the routed base of this checkout: the
# patched copy's synthesized netlist gets the base's scan flops, chains and
# buffer trees (scripts/eco_netlist.py), and eco/NAME/eco.tcl takes it into
# the base's routed database as a flow variant of its own. The final report,
# GDS and views of that variant follow, and the hand-off views are copied to
# build/eco/NAME/gbe_slice:
#   gbe_slice.lef, gbe_slice_slow.lib, gbe_slice_typical.lib,
#   gbe_slice_fast.lib, gbe_slice.gds, gbe_slice.v, gbe_slice.spef,
#   gbe_slice.def, gbe_slice.sdc
eco_slice_names := dispatch_credit saturating_sum
eco_anchor_dispatch_credit := u_queue.ready_before$$_DFF_P_
eco_anchor_saturating_sum := u_accumulate.acc_sum[63]$$_DFF_P_

# The dispatch credit is taken into the routed base that make rebuilds, and
# the saturating SUM into the slice with the dispatch credit.
eco_start_saturating_sum := dispatch_credit

eco_variant = eco_$(1)
eco_results = $(ROOT)/$(BUILD)/gbe_slice/flow/results/asap7/gbe_slice/$(call eco_variant,$(1))
eco_views = $(ROOT)/$(ECO_DIR)/$(1)/gbe_slice
eco_start_variant = $(if $(eco_start_$(1)),$(call eco_variant,$(eco_start_$(1))),base)
eco_start_netlist = $(if $(eco_start_$(1)),$(call eco_results,$(eco_start_$(1)))/6_final.v,$(BUILD)/gbe_slice/final/gbe_slice.v)

.PHONY: $(addprefix eco-layout-,$(eco_slice_names))
$(addprefix eco-layout-,$(eco_slice_names)): eco-layout-%: eco-synth-% ## the routed ECO revision of the slice and its views
	$(MAKE) --no-print-directory final-gbe_slice NUM_CORES=$(ECO_JOBS) SYNTH_THREADS=$(ECO_JOBS)
	$(if $(eco_start_$*),test -f $(call eco_results,$(eco_start_$*))/6_final.odb \
	  || $(MAKE) --no-print-directory eco-layout-$(eco_start_$*))
	rm -rf $(ECO_DIR)/$*/reports
	mkdir -p $(call eco_results,$*) $(ECO_DIR)/$*/reports
	python3 scripts/eco_netlist.py --base $(call eco_start_netlist,$*) \
	  --new $(call eco_tree,$*)/build/gbe_slice/synth/gbe_slice.v \
	  --anchor '$(eco_anchor_$*)' --out $(ECO_DIR)/$*/gbe_slice_input.v
	$(MAKE) --no-print-directory pnr-run-gbe_slice RUN_TCL=eco/$*/eco.tcl NUM_CORES=$(ECO_JOBS) \
	  FLOW_VARIANT=$(call eco_start_variant,$*) \
	  ECO_RESULTS=$(call eco_results,$*) ECO_REPORTS=$(ROOT)/$(ECO_DIR)/$*/reports \
	  ECO_NETLIST=$(ROOT)/$(ECO_DIR)/$*/gbe_slice_input.v ECO_NETLIST_TCL=$(PNR_ECO_NETLIST)
	$(MAKE) --no-print-directory pnr-step-gbe_slice STEP=6_report FLOW_VARIANT=$(call eco_variant,$*) NUM_CORES=$(ECO_JOBS)
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
	$(MAKE) --no-print-directory pnr-step-gbe_slice STEP=gds FLOW_VARIANT=$(call eco_variant,$*) NUM_CORES=$(ECO_JOBS)
	$(MAKE) --no-print-directory abstract-gbe_slice FLOW_VARIANT=$(call eco_variant,$*) NUM_CORES=$(ECO_JOBS)
	mkdir -p $(call eco_views,$*)
	for file in gbe_slice.lef gbe_slice_slow.lib gbe_slice_typical.lib gbe_slice_fast.lib; do \
	  cp $(call eco_results,$*)/$$file $(call eco_views,$*)/$$file || exit 1; \
	done
	for kind in gds v spef def sdc; do \
	  cp $(call eco_results,$*)/6_final.$$kind $(call eco_views,$*)/gbe_slice.$$kind || exit 1; \
	done
	python3 scripts/eco_design.py --copy $(ECO_DIR)/$*/tree --design designs/gbe_slice.json \
	  --out $(ECO_DIR)/$*/gbe_slice.json

# BASE REVISION'S SLICE
# The base revision's slice is the routed base with the dispatch credit. Its
# abstract is the base's, so the top's frozen layout stays as it was made
# against the base's views and takes this slice's GDS, and the top's
# hand-off views are timed with this slice's. The copy with the change runs
# the engine's bench, the slice's bench and the RTL checks. These targets
# use the copy as it stands and never make it again, since the base's
# sign-off runs read their sources from it.
TOP_GDS_gbe_slice = $(call eco_results,dispatch_credit)/6_final.gds
TOP_HANDOFF_SLICE_VIEWS = $(call eco_views,dispatch_credit)

eco_copy_made = @test -f $(call eco_tree,$(1))/design.json || { echo "no copy: make eco-$(1)"; exit 1; }

.PHONY: eco-bench-slice-dispatch_credit eco-rtl-checks-dispatch_credit
eco-bench-slice-dispatch_credit: ## the slice's bench, in the simulator and in four states, on the slice with the dispatch credit
	$(call eco_copy_made,dispatch_credit)
	$(call eco_make,dispatch_credit) bench-slice THREADS=$(ECO_JOBS)
	$(call eco_make,dispatch_credit) check-slice-bench

eco-rtl-checks-dispatch_credit: ## four-state run, reset timing and latency checks of the engine with the dispatch credit
	$(call eco_copy_made,dispatch_credit)
	$(call eco_make,dispatch_credit) check-xprop check-reset-timing check-latency check-latency-alias

eco-engine-bench-dispatch_credit: ## the engine's bench on the RTL with the dispatch credit
	$(call eco_copy_made,dispatch_credit)
	$(call eco_make,dispatch_credit) bench THREADS=$(ECO_JOBS)

# Rows spread over the slices, on the sources of both revisions: the copy
# with the dispatch credit (the base revision's slice) and the copy with
# every change (the ECO revision). Keys of at most 16 bytes meet 995 rows a
# kilocycle at every key set; mixes with longer keys miss it, a listed miss
# in signoff/pending.
.PHONY: eco-spread-full-rate eco-spread-long-keys
eco-spread-full-rate: ## check-spread-keys of keys up to 16 bytes on both revisions' sources
	$(call eco_spread,$(SPREAD_FULL_RATE_RUNS))

eco-spread-long-keys: ## check-spread-keys of mixes with keys over 16 bytes on both revisions' sources
	$(call eco_spread,$(SPREAD_LONG_KEY_RUNS))

# $(1) runs
define eco_spread
$(call eco_copy_made,dispatch_credit)
$(call eco_copy_made,revision)
@status=0; \
echo "base revision (copy with the dispatch credit)"; \
$(call eco_make,dispatch_credit) check-spread-keys SPREAD_RUNS="$(1)" THREADS=$(ECO_SPREAD_JOBS) || status=1; \
echo "ECO revision (copy with every change)"; \
$(call eco_make,revision) check-spread-keys SPREAD_RUNS="$(1)" THREADS=$(ECO_SPREAD_JOBS) || status=1; \
exit $$status
endef
ECO_SPREAD_JOBS ?= 8

# The ready path and the dispatch inputs timed on the routed base and on the
# slice with the dispatch credit, for the change's run record, in
# build/eco/dispatch_credit/reports/ready_VARIANT.rpt
.PHONY: eco-ready-timing
eco-ready-timing: ## timing at the slice's ready path and dispatch inputs, before and after the dispatch credit
	for variant in base eco_dispatch_credit; do \
	  $(MAKE) --no-print-directory pnr-run-gbe_slice RUN_TCL=eco/dispatch_credit/ready_timing.tcl FLOW_VARIANT=$$variant \
	    NUM_CORES=$(ECO_JOBS) READY_REPORT=$(ROOT)/$(ECO_DIR)/dispatch_credit/reports/ready_$$variant.rpt || exit 1; \
	done

# A picture of the change: the routed slice's cells around the ready
# registers, 12 um a side, in grey, with the change's new cells over them in
# red (runs/dispatch_credit_cells.png)
ECO_PICTURE_DIR = $(ECO_DIR)/dispatch_credit/picture
ECO_PICTURE_AREA := 71 68 83 80

.PHONY: eco-picture-dispatch_credit
eco-picture-dispatch_credit: ## picture of the dispatch credit's new cells in the routed slice
	@test -f $(call eco_results,dispatch_credit)/6_final.def || { echo "no routed change: make eco-layout-dispatch_credit"; exit 1; }
	mkdir -p $(ECO_PICTURE_DIR)
	python3 eco/dispatch_credit/new_cells_def.py --base $(call pnr_results,gbe_slice)/6_final.def \
	  --changed $(call eco_results,dispatch_credit)/6_final.def --out $(ECO_PICTURE_DIR)/new_cells.def
	for def in slice new_cells; do \
	  source=$$( [ $$def = slice ] && echo $(call eco_results,dispatch_credit)/6_final.def || echo $(ECO_PICTURE_DIR)/new_cells.def ); \
	  PICTURE_DEF=$$source PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_RESOLUTION=0.03 \
	    PICTURE_PNG=$(ECO_PICTURE_DIR)/$$def.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads 2 -exit eco/dispatch_credit/picture.tcl > $(ECO_PICTURE_DIR)/$$def.log 2>&1 || exit 1; \
	done
	convert $(ECO_PICTURE_DIR)/new_cells.png -colorspace gray -threshold 5% $(ECO_PICTURE_DIR)/mask.png
	convert $(ECO_PICTURE_DIR)/slice.png -colorspace gray -level 0%,160% -colorspace sRGB \
	  \( -size $$(identify -format %wx%h $(ECO_PICTURE_DIR)/slice.png) xc:'#e0201a' \) \
	  $(ECO_PICTURE_DIR)/mask.png -composite PNG24:$(ECO_PICTURE_DIR)/dispatch_credit_cells.png
	@echo $(ECO_PICTURE_DIR)/dispatch_credit_cells.png

BASE_ECO_CHECKS := eco-equiv-dispatch_credit eco-scan-dispatch_credit eco-floorplan-dispatch_credit \
  eco-engine-bench-dispatch_credit eco-bench-slice-dispatch_credit eco-rtl-checks-dispatch_credit \
  bench-slice-second-cycle

# The routed ECO netlist against the patched RTL, and a shift through its
# chains, both run in the patched copy.
.PHONY: $(addprefix eco-equiv-,$(eco_slice_names)) $(addprefix eco-scan-,$(eco_slice_names))
$(addprefix eco-equiv-,$(eco_slice_names)): eco-equiv-%: ## prove the routed ECO netlist equal to the patched RTL
	@test -f $(call eco_views,$*)/gbe_slice.v || { echo "no ECO netlist: make eco-layout-$*"; exit 1; }
	$(call eco_make,$*) equiv-gbe_slice PLACED_NETLIST_gbe_slice=$(call eco_views,$*)/gbe_slice.v \
	  EQUIV_THREADS=$(ECO_JOBS)

$(addprefix eco-scan-,$(eco_slice_names)): eco-scan-%: ## shift through every scan chain of the routed ECO netlist
	@test -f $(call eco_views,$*)/gbe_slice.v || { echo "no ECO netlist: make eco-layout-$*"; exit 1; }
	$(call eco_make,$*) check-scan-gbe_slice SCAN_NETLISTS_gbe_slice=$(call eco_views,$*)/gbe_slice.v

# The ECO top's routed netlist against the patched RTL, by the copy's own
# equivalence rules, and its scan chains shifted through.
ECO_TOP_FINAL = $(ROOT)/$(BUILD)/chives_gbe/flow/results/asap7/chives_gbe/spill_counter/6_final.v

.PHONY: eco-equiv-spill_counter eco-scan-spill_counter
eco-equiv-spill_counter: ## prove the ECO top's routed netlist equal to the patched RTL
	@test -f $(ECO_TOP_FINAL) || { echo "no ECO top: $(ECO_TOP_FINAL)"; exit 1; }
	$(call eco_make,spill_counter) equiv-chives_gbe PLACED_NETLIST_chives_gbe=$(ECO_TOP_FINAL) EQUIV_THREADS=$(ECO_JOBS)

eco-scan-spill_counter: ## shift through every scan chain of the ECO top with the ECO slice
	@test -f $(call eco_views,saturating_sum)/gbe_slice.v || { echo "no ECO slice: make eco-layout-saturating_sum"; exit 1; }
	$(MAKE) --no-print-directory check-scan-chives_gbe CHECKS_DIR=$(BUILD)/eco/spill_counter/checks \
	  SCAN_NETLISTS_chives_gbe="$(ECO_TOP_FINAL) $(call eco_views,saturating_sum)/gbe_slice.v $(SCAN_NETLISTS_gbe_hash)"

# Hand-off set of the slice's ECO revision, in the base set's form, written
# to build/eco/NAME/handoff/gbe_slice: the timing view and SPEF of each
# corner from the views' own sessions, and the constraints of each mode
# written from the routed variant.
eco_handoff = $(ROOT)/$(ECO_DIR)/$(1)/handoff/gbe_slice
eco_objects = $(ROOT)/$(BUILD)/gbe_slice/flow/objects/asap7/gbe_slice/$(call eco_variant,$(1))

.PHONY: $(addprefix eco-handoff-,$(eco_slice_names))
$(addprefix eco-handoff-,$(eco_slice_names)): eco-handoff-%: ## hand-off views of the slice's ECO revision
	@test -f $(call eco_results,$*)/6_final.odb || { echo "no ECO slice: make eco-layout-$*"; exit 1; }
	rm -rf $(call eco_handoff,$*)
	mkdir -p $(call eco_handoff,$*)
	for corner in slow typical fast; do \
	  cp $(call eco_results,$*)/gbe_slice_$$corner.lib $(call eco_handoff,$*)/ && \
	  cp $(call eco_objects,$*)/abstract_$$corner.spef $(call eco_handoff,$*)/gbe_slice_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	  $(MAKE) --no-print-directory pnr-run-gbe_slice RUN_TCL=scripts/mode_sdc.tcl FLOW_VARIANT=$(call eco_variant,$*) \
	    NUM_CORES=$(ECO_JOBS) MODE_SDC=$(ROOT)/constraints/gbe_slice_$$mode.sdc \
	    MODE_SDC_OUT=$(call eco_handoff,$*)/gbe_slice_$$mode.sdc || exit 1; \
	done
	for kind in gds def v; do \
	  cp $(call eco_results,$*)/6_final.$$kind $(call eco_handoff,$*)/gbe_slice.$$kind || exit 1; \
	done
	cp $(call eco_results,$*)/gbe_slice.lef $(call eco_handoff,$*)/
	ls -l $(call eco_handoff,$*)

# The floorplan and scan targets held on the routed ECO revision's DEF, with
# the base's own targets, chain balance among them. The check reads placed
# designs, so the routed DEF's filler and decap cells, which fill every row,
# are left out of its copy, and utilization, a target at RTL freeze, is
# printed but not judged (the routed base reads 0.595 as well).
.PHONY: $(addprefix eco-floorplan-,$(eco_slice_names))
$(addprefix eco-floorplan-,$(eco_slice_names)): eco-floorplan-%: ## floorplan and scan targets of the routed ECO slice
	@test -f $(call eco_views,$*)/gbe_slice.def || { echo "no ECO slice: make eco-layout-$*"; exit 1; }
	grep -v -E '^ *- FILLER_[0-9_]+ (FILLER|DECAP)' $(call eco_views,$*)/gbe_slice.def > $(ECO_DIR)/$*/placed.def
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/$*/placed.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef --config flow/gbe_slice/config.mk \
	  --targets flow/gbe_slice/floorplan.toml --routed

# WHOLE ECO REVISION
# The slice's change first, since the top's takes the slice's new views
# (ECO_SLICE_VIEWS), then the copy with both changes for the bench.
.PHONY: eco-layout
eco-layout: ## the ECO revision: the slice's change, the top's on its views, and the copy with both
	$(MAKE) --no-print-directory eco-layout-saturating_sum
	$(MAKE) --no-print-directory eco-layout-spill_counter
	$(MAKE) --no-print-directory eco-revision

# FLAT TIMING OF THE ECO REVISION
# The base's flat timing run on the ECO top with the ECO slice's netlist and
# parasitics in all four instances and the hash partition as frozen, both
# modes at SS and FF, with its reports in build/eco/checks/timing.
.PHONY: eco-flat-timing
eco-flat-timing: ## flat timing of the routed ECO revision
	@test -f $(call eco_results,saturating_sum)/6_final.spef || { echo "no ECO slice: make eco-layout"; exit 1; }
	@test -f $(ECO_TOP_RESULTS)/6_final.spef || { echo "no ECO top: make eco-layout"; exit 1; }
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(ECO_DIR)/checks \
	  LAYOUT_RESULTS_chives_gbe=$(ECO_TOP_RESULTS) \
	  LAYOUT_RESULTS_gbe_slice=$(call eco_results,saturating_sum)

# Checks of the ECO revision beside its two sign-off configurations
ECO_CHECKS := eco-equiv-saturating_sum eco-scan-saturating_sum eco-floorplan-saturating_sum \
  eco-equiv-spill_counter eco-scan-spill_counter eco-flat-timing eco-bench-revision
