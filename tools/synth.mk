# SYNTHESIS
# make synth-LEVEL writes build/LEVEL/synth/LEVEL.v with gatesyn. A level is
# rebuilt when the content of its inputs changes: the stamp holds their
# checksums and is rewritten only when these differ.

GATESYN ?= gatesyn
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 8
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_CELL_LIBS := $(foreach vt,RVT LVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram_256x128.lib
SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# Flops map to DFFHQN only, which the scan swap replaces by SDFH of the same
# size. Q-output, low-active, set-reset flops and latches have no such twin.
# Clock gates come from the RTL alone (ICGx1), and scan flops from the swap.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

design_json = $(if $(filter chives_gbe,$(1)),design.json,designs/$(1).json)
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))

synth_blackboxes_chives_gbe := gbe_hash gbe_slice
synth_blackboxes_gbe_hash :=
synth_blackboxes_gbe_slice :=

# Registers of a one-cycle loop, whose paths back to themselves get a report
# of their own (loop.txt). The names are those of the layout settings.
synth_loop_gbe_slice := u_accumulate.acc_sum* u_accumulate.acc_count*

define synth_level
$(1)_SYNTH := $(BUILD)/$(1)/synth
$(1)_SYNTH_FILES = $$(call design_files,$(1))
$(1)_SYNTH_INPUTS = $$($(1)_SYNTH_FILES) constraints/$(1)_func.sdc tools/synth.tcl tools/synth.mk $(call design_json,$(1))

.PHONY: synth-$(1)
synth-$(1): $$($(1)_SYNTH)/$(1).v ## synthesize this level

$$($(1)_SYNTH)/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_SYNTH_INPUTS) $(SYNTH_LIBS); $(GATESYN) --version; \
	   echo "$(SYNTH_DONT_USE) $(synth_blackboxes_$(1))"; } > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$$($(1)_SYNTH)/$(1).v: $$($(1)_SYNTH)/inputs.sha
	rm -rf $$($(1)_SYNTH)/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$$($(1)_SYNTH) SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_FILES="$$($(1)_SYNTH_FILES)" SYNTH_BLACKBOXES="$(synth_blackboxes_$(1))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LOOP_REGISTERS="$(synth_loop_$(1))" \
	$(GATESYN) tools/synth.tcl > $$($(1)_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $$($(1)_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$($(1)_SYNTH)/synth.log || true
endef

$(foreach level,chives_gbe gbe_hash gbe_slice,$(eval $(call synth_level,$(level))))

.PHONY: FORCE
FORCE:
