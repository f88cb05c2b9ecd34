# OWN CHECKS
# Scan shift through every chain, a four-state run after reset and the
# latency from ingress to the accumulator. Each check ends on a line
# 'CHECK PASS' or 'CHECK FAIL'. The simulator runs are in tools/simulate.mk.

CHECKS_DIR := $(BUILD)/checks
CHECK_SOURCE ?= $(BUILD)
CHECK_THREADS ?= 4
CHECK_CELLS := $(CHECKS_DIR)/asap7_cells.v
CHECK_SRAMS := $(wildcard rtl/models/*.sv)
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# The kit models RVT cells only, and the netlists also use LVT.
$(CHECK_CELLS): scripts/kit_cell_models.py
	@mkdir -p $(@D)
	python3 scripts/kit_cell_models.py --vt R --vt L --vt SL --output $@ $(KIT_CELL_MODELS)

# $(1) simulation log; fails unless the run ended with status 0
check_status = test -f $(1).status && test "$$(cat $(1).status)" = 0 || \
  { echo "simulation failed, status $$(cat $(1).status 2>/dev/null || echo missing): $(1)"; \
    grep -m5 -i 'error' $(1) 2>/dev/null; false; }

# SCAN SHIFT
# The routed netlists are read from CHECK_SOURCE, by default this build. The
# base revision's slice is the routed base with the dispatch credit.
SCAN_LEVELS := gbe_slice gbe_hash chives_gbe
SCAN_NETLISTS_gbe_slice ?= $(CHECK_SOURCE)/eco/dispatch_credit/gbe_slice/gbe_slice.v
SCAN_NETLISTS_gbe_hash ?= $(CHECK_SOURCE)/gbe_hash/final/gbe_hash.v
SCAN_NETLISTS_chives_gbe ?= $(CHECK_SOURCE)/chives_gbe/flow/results/asap7/chives_gbe/base/6_final.v \
  $(SCAN_NETLISTS_gbe_slice) $(SCAN_NETLISTS_gbe_hash)
SCAN_SHIFT_gbe_slice := --clock clk
SCAN_SHIFT_gbe_hash := --clock clk
SCAN_SHIFT_chives_gbe := --clock clk --clock ring_clk --high rst_n --high ring_rst_n

.PHONY: check-scan $(addprefix check-scan-,$(SCAN_LEVELS))
check-scan: $(addprefix check-scan-,$(SCAN_LEVELS)) ## scan shift through every chain of every level (check-scan-LEVEL for one)

$(addprefix check-scan-,$(SCAN_LEVELS)): check-scan-%: $(CHECK_CELLS) ## scan shift through every chain of one level
	@rm -rf $(CHECKS_DIR)/scan/$*
	@mkdir -p $(CHECKS_DIR)/scan/$*
	@for netlist in $(SCAN_NETLISTS_$*); do test -f $$netlist || { echo "no netlist $$netlist"; echo "CHECK FAIL"; exit 1; }; done
	@python3 scripts/scan_chains.py trace --top $* $(addprefix --netlist ,$(SCAN_NETLISTS_$*)) $(SCAN_SHIFT_$*) \
	  --chains $(CHECKS_DIR)/scan/$*/chains.json --testbench $(CHECKS_DIR)/scan/$*/scan_shift_tb.sv \
	  > $(CHECKS_DIR)/scan/$*/trace.txt || { cat $(CHECKS_DIR)/scan/$*/trace.txt; echo "CHECK FAIL"; exit 1; }
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/scan/$*/shift.log
	@$(call check_status,$(CHECKS_DIR)/scan/$*/shift.log) || { echo "CHECK FAIL"; exit 1; }
	@python3 scripts/scan_chains.py check --chains $(CHECKS_DIR)/scan/$*/chains.json \
	  --log $(CHECKS_DIR)/scan/$*/shift.log | tee $(CHECKS_DIR)/scan/$*/report.txt; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; exit 1; fi

# FOUR-STATE RUN AFTER RESET
# The same testbench runs on the RTL and on the routed top with its
# partitions.
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_NETLISTS ?= $(SCAN_NETLISTS_chives_gbe)

.PHONY: check-xprop check-xprop-netlist check-reset-timing
check-xprop: $(CHECK_CELLS) ## four-state run of the RTL: no control output unknown after reset
	@rm -f $(XPROP_DIR)/rtl.log*
	@$(MAKE) --no-print-directory $(XPROP_DIR)/rtl.log
	@grep -E '^(XPROP|RESET)' $(XPROP_DIR)/rtl.log
	@$(call check_status,$(XPROP_DIR)/rtl.log) && grep -q '^XPROP PASS' $(XPROP_DIR)/rtl.log \
	  && echo "CHECK PASS" || { echo "CHECK FAIL"; exit 1; }

check-xprop-netlist: $(CHECK_CELLS) ## the same four-state run on the routed top
	@rm -f $(XPROP_DIR)/netlist.log*
	@for netlist in $(XPROP_NETLISTS); do test -f $$netlist || { echo "no netlist $$netlist"; echo "CHECK FAIL"; exit 1; }; done
	@$(MAKE) --no-print-directory $(XPROP_DIR)/netlist.log
	@grep -E '^(XPROP|RESET)' $(XPROP_DIR)/netlist.log
	@$(call check_status,$(XPROP_DIR)/netlist.log) && grep -q '^XPROP PASS' $(XPROP_DIR)/netlist.log \
	  && echo "CHECK PASS" || { echo "CHECK FAIL"; exit 1; }

# The RTL run also counts the edges from each reset pin to quiet ports.
check-reset-timing: $(CHECK_CELLS) ## edges from each reset pin until its ports are quiet, against the bound
	@rm -f $(XPROP_DIR)/rtl.log*
	@$(MAKE) --no-print-directory $(XPROP_DIR)/rtl.log
	@grep -E '^RESET' $(XPROP_DIR)/rtl.log
	@$(call check_status,$(XPROP_DIR)/rtl.log) && grep -q '^RESET PASS' $(XPROP_DIR)/rtl.log \
	  && echo "CHECK PASS" || { echo "CHECK FAIL"; exit 1; }

# LATENCY
# The monitor is bound into the engine beside a testbench run: the spread
# run for rows without contention, the alias run for the alias bound.
# LATENCY_PLUSARGS passes +latency_bound=N or +alias_cycles=N to see the
# check fail.
LATENCY_DIR := $(CHECKS_DIR)/latency
LATENCY_PLUSARGS ?=

# $(1) testbench run
define latency_check
	@rm -f $(LATENCY_DIR)/$(1).log*
	@$(MAKE) --no-print-directory $(LATENCY_DIR)/$(1).log
	@grep -E '^(LATENCY|FIGURE ingress|BENCH)' $(LATENCY_DIR)/$(1).log
	@$(call check_status,$(LATENCY_DIR)/$(1).log) && grep -q '^BENCH PASS' $(LATENCY_DIR)/$(1).log \
	  && grep -q '^LATENCY PASS' $(LATENCY_DIR)/$(1).log && echo "CHECK PASS" || { echo "CHECK FAIL"; exit 1; }
endef

.PHONY: check-latency check-latency-alias
check-latency: $(CHECK_CELLS) ## cycles from ingress beat to accumulator write in the spread run
	$(call latency_check,spread)

check-latency-alias: $(CHECK_CELLS) ## the same with fingerprint aliases, in the alias run
	$(call latency_check,r9_alias)

# STATUS SNAPSHOT THROUGH SHORT CORE RESETS
# The handshake monitor is bound into the engine beside the status_reset
# run, one run for each seed, with the sources of make bench built apart in
# this check's folder. The monitor fails a run on any breach, and the check
# also fails unless it saw status copies and configuration captures.
# The engine takes core resets of five cycles and more. The unit bench of
# gbe_top_status then runs the same seeds with the monitor's snapshot part
# and 1,000 core resets of 1 to 15 cycles, and fails on any breach or with
# fewer than 1,000 copies checked.
STATUS_RESET_DIR := $(CHECKS_DIR)/status_reset
STATUS_RESET_BIN := $(STATUS_RESET_DIR)/obj/chives_gbe_tb
STATUS_RESET_SEEDS ?= 1 2 3 4 5
STATUS_UNIT_DIR := $(CHECKS_DIR)/status_unit
STATUS_UNIT_BIN := $(STATUS_UNIT_DIR)/obj/gbe_top_status_tb
STATUS_UNIT_RTL := rtl/common/gbe_icg.sv rtl/common/gbe_sync.sv rtl/top/gbe_top_reset.sv rtl/top/gbe_top_status.sv
STATUS_UNIT_TB := tb/gbe_status_monitor.sv tb/gbe_top_status_tb.sv

$(STATUS_RESET_BIN): $(BENCH_RTL) $(BENCH_TB) design.json
	@mkdir -p $(STATUS_RESET_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module chives_gbe_tb \
	  -j $(THREADS) --Mdir $(STATUS_RESET_DIR)/obj -o chives_gbe_tb $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) \
	  > $(STATUS_RESET_DIR)/build.log 2>&1 || { tail -30 $(STATUS_RESET_DIR)/build.log; exit 1; }

$(STATUS_UNIT_BIN): $(STATUS_UNIT_RTL) $(STATUS_UNIT_TB)
	@mkdir -p $(STATUS_UNIT_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module gbe_top_status_tb +define+STATUS_UNIT_BENCH \
	  -j $(THREADS) --Mdir $(STATUS_UNIT_DIR)/obj -o gbe_top_status_tb $(STATUS_UNIT_RTL) $(BENCH_CELLS) $(STATUS_UNIT_TB) \
	  > $(STATUS_UNIT_DIR)/build.log 2>&1 || { tail -30 $(STATUS_UNIT_DIR)/build.log; exit 1; }

.PHONY: check-status-reset
check-status-reset: ## snapshot and configuration handshakes through short core resets, the status_reset run and the snapshot's unit bench
	@$(MAKE) --no-print-directory $(STATUS_RESET_BIN) $(STATUS_UNIT_BIN)
	@status=0; for seed in $(STATUS_RESET_SEEDS); do \
	  log=$(STATUS_RESET_DIR)/seed_$$seed.log; \
	  timeout 120 $(STATUS_RESET_BIN) +test=status_reset +seed=$$seed +period_ns=0.937 > $$log 2>&1; \
	  echo $$? > $$log.status; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "seed $$seed: $${verdict:-BENCH FAIL (no verdict)}"; \
	  grep -E '^FIGURE (status|config)|^HANDSHAKE' $$log | sed 's/^/    /'; \
	  grep -m3 -E '^ERROR|%Error' $$log | sed 's/^/    /'; \
	  { $(call check_status,$$log); } && grep -q '^BENCH PASS' $$log && grep -q '^HANDSHAKE PASS' $$log || status=1; \
	done; \
	for seed in $(STATUS_RESET_SEEDS); do \
	  log=$(STATUS_UNIT_DIR)/seed_$$seed.log; \
	  timeout 120 $(STATUS_UNIT_BIN) +seed=$$seed > $$log 2>&1; \
	  echo $$? > $$log.status; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "gbe_top_status seed $$seed: $${verdict:-BENCH FAIL (no verdict)}"; \
	  grep -E '^FIGURE (status_cop|handshake_breaches |port_reads)' $$log | sed 's/^/    /'; \
	  grep -E '^FIGURE core_resets_of' $$log | grep -v ', 0 followed' | sed 's/^/    /'; \
	  grep -m3 -E '^ERROR|%Error' $$log | sed 's/^/    /'; \
	  { $(call check_status,$$log); } && grep -q '^BENCH PASS' $$log || status=1; \
	done; \
	test $$status = 0 && echo "CHECK PASS" || { echo "CHECK FAIL"; exit 1; }

# SLICE BENCH IN FOUR STATES
SLICE_CHECK_DIR := $(CHECKS_DIR)/slice
SLICE_CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gbe_slice.json"))["files"]))')

# Two runs of the slice bench, the second through its resets
SLICE_CHECK_RUNS := mixed_keys reset_in_traffic

.PHONY: check-slice-bench
check-slice-bench: $(CHECK_CELLS) ## the slice's own bench in the four-state simulator
	@status=0; for run in $(SLICE_CHECK_RUNS); do \
	  rm -f $(SLICE_CHECK_DIR)/$$run.log*; \
	  $(MAKE) --no-print-directory $(SLICE_CHECK_DIR)/$$run.log; \
	  grep -E '^BENCH|u_monitor' $(SLICE_CHECK_DIR)/$$run.log; \
	  { $(call check_status,$(SLICE_CHECK_DIR)/$$run.log); } && grep -q '^BENCH PASS' $(SLICE_CHECK_DIR)/$$run.log || status=1; \
	done; \
	test $$status = 0 && echo "CHECK PASS" || { echo "CHECK FAIL"; exit 1; }
