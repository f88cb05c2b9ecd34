# TESTBENCH
BENCH_DIR  := $(BUILD)/bench
BENCH_RUNS := spread collide r10_clustered_48 spill_storm_backpressure r9_alias \
              r1_stale_directory r2_bounce_after_done r4_stream_barrier core_reset \
              status_reset \
              ring_reset r5_ring_during_core_reset ring_registers
BENCH_PERIOD := 0.937
BENCH_JSON  = python3 -c 'import json,sys; d=json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))'
BENCH_RTL   = $(shell $(BENCH_JSON) 'd["files"]')
BENCH_TB    = $(shell $(BENCH_JSON) 'd["bench"]["files"]') $(BENCH_PORT_MONITOR) $(BENCH_STATUS_MONITOR)
BENCH_BIN  := $(BENCH_DIR)/obj/chives_gbe_tb

# The slice port monitor is bound inside the engine, which the sign-off bench
# may not do, so only these runs carry it. The slice's own bench checks the
# same rules at its ports under sign-off. The handshake monitor of the status
# snapshot and the configuration is bound the same way, and status_reset is
# therefore a run of make bench alone.
BENCH_PORT_MONITOR := tb/gbe_slice_port_monitor.sv tb/gbe_slice_port_bind.sv
BENCH_STATUS_MONITOR := tb/gbe_status_monitor.sv tb/gbe_status_bind.sv

# SRAM models stand outside design.json's files. The clock gate wrapper
# instantiates a kit cell, so its model is read from the kit.
FLOW_HOME   ?= /opt/orfs/flow
BENCH_CELLS := $(wildcard rtl/models/*.sv) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: cases
cases: ## check the reference model and regenerate tests/cases
	python3 model/gbe_ref.py
	python3 tests/gen_cases.py

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) design.json
	@test -n "$(BENCH_RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module chives_gbe_tb \
	  -j $(THREADS) --Mdir $(BENCH_DIR)/obj -o chives_gbe_tb $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench
bench: ## run every testbench run in the simulator, outside sign-off
	@mkdir -p $(BENCH_DIR)
	@$(MAKE) --no-print-directory $(BENCH_BIN)
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-28s %-22s %6.1f s\n' $$run "$${verdict:-BENCH FAIL (no verdict)}" $$(echo "$$end - $$start" | bc); \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | grep -v 'FIGURE cycles\|spill_latency\|FIGURE status_cop\|FIGURE config_capture' \
	    | sed 's/^/    /'; \
	  grep -m1 '^ERROR' $(BENCH_DIR)/$$run.log | sed 's/^/    first: /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# Rows spread over the slices by their hash, over many key sets: each run
# of SPREAD_RUNS for seeds 1 to SPREAD_KEY_SETS, a new key set each seed,
# every key set held to 995 rows a kilocycle. Keys of at most 16 bytes take
# one arena read a hit and meet it (SPREAD_FULL_RATE_RUNS); mixes with longer
# keys miss it at some or all key sets (SPREAD_LONG_KEY_RUNS), a listed miss.
# make eco-spread-full-rate and eco-spread-long-keys run them on both
# revisions' sources.
SPREAD_FULL_RATE_RUNS := spread_16 spread_8_16
SPREAD_LONG_KEY_RUNS  := spread_48 spread_8_48 spread_mix8 spread_32 spread_8_32
SPREAD_RUNS     ?= $(SPREAD_FULL_RATE_RUNS)
SPREAD_KEY_SETS ?= 1024
SPREAD_DIR      := $(BENCH_DIR)/spread

.PHONY: check-spread-keys
check-spread-keys: ## rows a kilocycle of the SPREAD_RUNS over SPREAD_KEY_SETS key sets each, against 995
	@mkdir -p $(SPREAD_DIR)
	@$(MAKE) --no-print-directory $(BENCH_BIN)
	@for run in $(SPREAD_RUNS); do rm -f $(SPREAD_DIR)/$${run}_seed_*.log; done
	@for run in $(SPREAD_RUNS); do for seed in $$(seq 1 $(SPREAD_KEY_SETS)); do echo $$run $$seed; done; done | \
	  xargs -P $(THREADS) -n 2 sh -c 'timeout 120 $(abspath $(BENCH_BIN)) +test=$$0 +seed=$$1 \
	    +period_ns=$(BENCH_PERIOD) > $(SPREAD_DIR)/$$0_seed_$$1.log 2>&1; exit 0'
	@python3 scripts/spread_rates.py --logs $(SPREAD_DIR) --runs $(SPREAD_RUNS) \
	  --key-sets $(SPREAD_KEY_SETS) --bar 995 && echo "CHECK PASS" || { echo "CHECK FAIL"; exit 1; }

# SLICE BENCH
SLICE_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gbe_slice.json"))["files"]))')
SLICE_BENCH_TB  := tb/gbe_slice_port_monitor.sv tb/gbe_slice_tb.sv
SLICE_BENCH_BIN := $(BENCH_DIR)/slice/gbe_slice_tb
SLICE_BENCH_RUNS := mixed_keys full_bucket drain_walk full_arena held_results aliases replays \
                    back_to_back reset_in_traffic workload

# The bench's main block, with its tasks inlined and every loop unrolled at
# each call, compiles as one function of some 440,000 lines in about 20
# minutes. Loops are unrolled to four passes at most, which compiles in
# under a minute and gives the same cycles in every run.
$(SLICE_BENCH_BIN): $(SLICE_BENCH_RTL) $(SLICE_BENCH_TB) designs/gbe_slice.json
	@mkdir -p $(BENCH_DIR)/slice
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module gbe_slice_tb --unroll-count 4 \
	  -j $(THREADS) --Mdir $(BENCH_DIR)/slice -o gbe_slice_tb $(SLICE_BENCH_RTL) $(BENCH_CELLS) $(SLICE_BENCH_TB) \
	  > $(BENCH_DIR)/slice_build.log 2>&1 || { tail -30 $(BENCH_DIR)/slice_build.log; exit 1; }

.PHONY: bench-slice
bench-slice: ## run the slice's own bench at its partition ports
	@$(MAKE) --no-print-directory $(SLICE_BENCH_BIN)
	@status=0; for run in $(SLICE_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout 120 $(SLICE_BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/slice_$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/slice_$$run.log | tail -1); \
	  printf '%-28s %-22s %6.2f s\n' $$run "$${verdict:-BENCH FAIL (no verdict)}" $$(echo "$$end - $$start" | bc); \
	  grep -h '^FIGURE' $(BENCH_DIR)/slice_$$run.log | sed 's/^/    /'; \
	  grep -m1 -E '^ERROR|%Error' $(BENCH_DIR)/slice_$$run.log | sed 's/^/    first: /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# Rows offered in the second cycle after dispatch_ready alone, which the
# interface allows and the top never does. make bench-slice-second-cycle
# runs them on the slice with the dispatch credit, in its copy, and make
# slice-second-cycle-runs on the sources of this checkout, where the frozen
# slice reports out of order.
SLICE_SECOND_CYCLE_RUNS := mixed_keys held_results aliases

.PHONY: bench-slice-second-cycle slice-second-cycle-runs
bench-slice-second-cycle: ## the slice bench with every row in the second cycle after dispatch_ready, on the slice with the dispatch credit
	@test -f $(call eco_tree,dispatch_credit)/design.json || $(MAKE) --no-print-directory eco-dispatch_credit
	$(call eco_make,dispatch_credit) slice-second-cycle-runs THREADS=$(ECO_JOBS)

slice-second-cycle-runs: ## the second-cycle runs on this checkout's slice and bench
	@$(MAKE) --no-print-directory $(SLICE_BENCH_BIN)
	@status=0; for run in $(SLICE_SECOND_CYCLE_RUNS); do \
	  timeout 120 $(SLICE_BENCH_BIN) +test=$$run +second_cycle +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/slice_second_$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/slice_second_$$run.log | tail -1); \
	  printf '%-28s %s\n' $$run "$${verdict:-BENCH FAIL (no verdict)}"; \
	  grep -m1 -E '^ERROR|%Error' $(BENCH_DIR)/slice_second_$$run.log | sed 's/^/    first: /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status
