# EQUIVALENCE
# make equiv-LEVEL proves the level's last netlist equal to its RTL with
# eqcheck: the one that the layout rules name in PLACED_NETLIST_LEVEL, else
# the synthesized one. make equiv-synth-LEVEL always takes the synthesized
# netlist. Only exit 0 passes.

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1800

equiv_clocks_chives_gbe := clk ring_clk
equiv_clocks_gbe_hash := clk
equiv_clocks_gbe_slice := clk

# The netlist and the lists of other make files are read after all of them,
# by secondary expansion.
.SECONDEXPANSION:

# $(1) level, $(2) synth or last
define equiv_run
$(1)_EQUIV_$(2) := $(BUILD)/$(1)/equiv/$(2)

.PHONY: equiv-$(if $(filter last,$(2)),,$(2)-)$(1)
equiv-$(if $(filter last,$(2)),,$(2)-)$(1): $$($(1)_EQUIV_$(2))/pass ## prove the netlist equal to the RTL

$$($(1)_EQUIV_$(2))/inputs.sha: FORCE $$$$(EQUIV_NETLIST_$(2)_$(1))
	@mkdir -p $$(@D)
	@{ sha256sum $$(EQUIV_NETLIST_$(2)_$(1)) $$($(1)_SYNTH_FILES) tools/equiv.mk scripts/remove_ports.py $$(SYNTH_LIBS); \
	   $(EQCHECK) --version; } > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$$($(1)_EQUIV_$(2))/pass: $$($(1)_EQUIV_$(2))/inputs.sha $(BUILD)/$(1)/synth/$(1).v
	rm -rf $$($(1)_EQUIV_$(2))/in $$@
	mkdir -p $$($(1)_EQUIV_$(2))/in
	$$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(SYNTH_LIBS)) \
	  $$(addprefix --blackbox ,$$(synth_blackboxes_$(1))) --remove-port scan_out \
	  --findings $$($(1)_EQUIV_$(2))/in/findings.txt --threads $(EQUIV_THREADS) \
	  -o $$($(1)_EQUIV_$(2))/in/ref.v $$($(1)_SYNTH_FILES) > $$($(1)_EQUIV_$(2))/ref.log 2>&1 \
	  || { tail -20 $$($(1)_EQUIV_$(2))/ref.log; exit 1; }
	python3 scripts/remove_ports.py $$(EQUIV_NETLIST_$(2)_$(1)) $$($(1)_EQUIV_$(2))/in/net.v $(1) scan_out
	cp -r $(BUILD)/$(1)/synth/stages $$($(1)_EQUIV_$(2))/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$(eval) ,$$(comma) ,$$(strip $$(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(equiv_clocks_$(1)))]"; \
	  $(if $(word 2,$(equiv_clocks_$(1))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $$($(1)_EQUIV_$(2))/job.yaml
	cd "$$$$(realpath $$($(1)_EQUIV_$(2)))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -5 run.log; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence of $(1) ($(2)): exit $$$$status"; exit 1; fi
	touch $$@
endef

comma := ,

$(foreach level,chives_gbe gbe_hash gbe_slice,\
  $(eval EQUIV_NETLIST_synth_$(level) = $(BUILD)/$(level)/synth/$(level).v)\
  $(eval EQUIV_NETLIST_last_$(level) = $$(or $$(PLACED_NETLIST_$(level)),$(BUILD)/$(level)/synth/$(level).v))\
  $(eval $(call equiv_run,$(level),synth))\
  $(eval $(call equiv_run,$(level),last)))
