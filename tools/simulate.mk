# SIMULATOR RUNS OF THE OWN CHECKS
# Each run writes its log and, beside it, the simulator's exit status, which
# mk/checks.mk judges. Poppy runs in four states, from X, and exits 1 on
# $error. Netlists run without their specify blocks.

POPPY ?= poppy

# $(1) top module, $(2) sources, options and plusargs
define poppy_run
	@mkdir -p $(@D)
	@$(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top $(1) $(2) > $@ 2>&1; echo $$? > $@.status
endef

$(CHECKS_DIR)/scan/%/shift.log: $(CHECKS_DIR)/scan/%/scan_shift_tb.sv $(CHECK_CELLS)
	$(call poppy_run,scan_shift_tb,-nospecify $< $(SCAN_NETLISTS_$*) $(CHECK_CELLS) $(CHECK_SRAMS))

$(XPROP_DIR)/rtl.log: tb/chives_gbe_xprop_tb.sv $(CHECK_CELLS)
	$(call poppy_run,chives_gbe_xprop_tb,$(CHECK_RTL) $(CHECK_SRAMS) $(CHECK_CELLS) $<)

$(XPROP_DIR)/netlist.log: tb/chives_gbe_xprop_tb.sv $(CHECK_CELLS)
	$(call poppy_run,chives_gbe_xprop_tb,-nospecify $(XPROP_NETLISTS) $(CHECK_SRAMS) $(CHECK_CELLS) $<)

$(LATENCY_DIR)/%.log: tb/chives_gbe_tb.sv tb/gbe_slice_port_monitor.sv tb/gbe_slice_port_bind.sv \
  tb/gbe_latency_monitor.sv tb/gbe_latency_bind.sv $(CHECK_CELLS)
	$(call poppy_run,chives_gbe_tb,$(CHECK_RTL) $(CHECK_SRAMS) $(CHECK_CELLS) $(filter %.sv,$^) +test=$* +period_ns=0.937 $(LATENCY_PLUSARGS))

$(SLICE_CHECK_DIR)/%.log: tb/gbe_slice_tb.sv tb/gbe_slice_port_monitor.sv $(CHECK_CELLS)
	$(call poppy_run,gbe_slice_tb,$(SLICE_CHECK_RTL) $(CHECK_SRAMS) $(CHECK_CELLS) $(filter %.sv,$^) +test=$* +period_ns=0.937)
