# SPILL COUNTER ON THE ROUTED TOP
# make eco-layout-spill_counter edits the late change into the routed top's
# database with laypnr, as the layout variant spill_counter of the top's
# flow. eco/spill_counter/cones.py compares the patched copy's synthesized
# netlist with the routed netlist and writes the edit list, which
# eco/spill_counter/eco.tcl applies, places and routes. The flow's own
# final steps then write the database, DEF, netlist, SPEF and GDS.
ECO_TOP_VARIANT := spill_counter
ECO_TOP_DIR     := $(ROOT)/$(BUILD)/eco/$(ECO_TOP_VARIANT)
ECO_TOP_RESULTS = $(TOP_PNR_WORK)/results/asap7/chives_gbe/$(ECO_TOP_VARIANT)
ECO_TOP_NETLIST := $(call eco_tree,$(ECO_TOP_VARIANT))/build/chives_gbe/synth/chives_gbe.v

# PARTITION VIEWS OF THE ECO REVISION
# The ECO revision holds the slice with the saturating SUM, whose layout
# views make eco-layout-saturating_sum writes to
# build/eco/saturating_sum/gbe_slice, and the hash partition as frozen.
ECO_SLICE_VIEWS ?= $(call eco_views,saturating_sum)
ECO_HASH_VIEWS  ?= $(TOP_VIEWS_DIR)/gbe_hash
ECO_VIEWS_DIR   := $(ROOT)/$(BUILD)/eco/views

.PHONY: eco-views
eco-views: ## views of the partitions for the ECO revision's top
	@for level in gbe_hash gbe_slice; do \
	  source=$$( [ $$level = gbe_slice ] && echo $(ECO_SLICE_VIEWS) || echo $(ECO_HASH_VIEWS) ); \
	  mkdir -p $(ECO_VIEWS_DIR)/$$level; \
	  for file in $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib $$level.gds; do \
	    cmp -s $$source/$$file $(ECO_VIEWS_DIR)/$$level/$$file || cp $$source/$$file $(ECO_VIEWS_DIR)/$$level/$$file || exit 1; \
	  done; \
	  echo "$$level views from $$source"; \
	done

ECO_TOP_MAKE = $(TOP_PNR_MAKE) FLOW_VARIANT=$(ECO_TOP_VARIANT) TOP_VIEWS_DIR=$(ECO_VIEWS_DIR)

ECO_CONE_LIBS = $(SYNTH_CELL_LIBS) $(ASAP7_LIB)/fakeram7_64x256.lib \
  $(ECO_VIEWS_DIR)/gbe_hash/gbe_hash_slow.lib $(ECO_VIEWS_DIR)/gbe_slice/gbe_slice_slow.lib

.PHONY: eco-layout-spill_counter
eco-layout-spill_counter: eco-synth-spill_counter eco-views ## the spill counter edited into the routed top
	@test -f $(TOP_PNR_RESULTS)/6_final.odb || $(MAKE) --no-print-directory final-chives_gbe
	mkdir -p $(ECO_TOP_DIR) $(ECO_TOP_RESULTS)
	python3 eco/spill_counter/cones.py --eco $(ECO_TOP_NETLIST) --base $(TOP_PNR_RESULTS)/6_final.v \
	  $(addprefix --lib ,$(ECO_CONE_LIBS)) --edits $(ECO_TOP_DIR)/edits.tsv --report $(ECO_TOP_DIR)/cones.txt
	rm -f $(ECO_TOP_RESULTS)/6_*
	$(ECO_TOP_MAKE) run RUN_SCRIPT=$(ROOT)/eco/spill_counter/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_DB=$(TOP_PNR_RESULTS)/6_final.odb ECO_BASE_SDC=$(TOP_PNR_RESULTS)/6_final.sdc \
	  ECO_EDITS=$(ECO_TOP_DIR)/edits.tsv
	$(ECO_TOP_MAKE) do-6_report do-gds
	@ls -l $(ECO_TOP_RESULTS)/6_final.*
