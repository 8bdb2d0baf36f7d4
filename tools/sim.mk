# ---------------------------------------------------------------
# sim.mk : simulation targets of the testbenches
# ---------------------------------------------------------------

SIM_BUILD    ?= build/tb
SIM_THREADS  ?= 4
SIM_SEED     ?= 1
PERIOD_NS    ?= 7.1429
PHASE_BINS   ?= scripts/bench_phases.py
# SIM_ROOT names another copy of the sources to simulate
SIM_ROOT     ?= .

SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The divider register's own model goes first: it replaces the kit's
# model of that cell, as it does in sign-off's simulations. The bench's
# model of the scan flop replaces the kit's, which Verilator holds in
# reset through an undriven delayed net.
OWN_MODELS   := tb/models/sg13g2_dfrbp_1.v $(wildcard $(SIM_ROOT)/tb/models/sg13g2_sdfrbpq_1.v)
KIT_MODELS   := $(OWN_MODELS) \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_MODELS)

RTL_FILES    := $(wildcard $(SIM_ROOT)/rtl/lib/*.sv) $(wildcard $(SIM_ROOT)/rtl/partition/*.sv) \
                $(wildcard $(SIM_ROOT)/rtl/top/*.sv)
MODEL_FILES  := $(SIM_ROOT)/model/roc_model_pkg.sv
# BENCH_EXTRA adds bench files that sign-off's bench does not hold
BENCH_EXTRA  ?=
BENCH_FILES  := $(SIM_ROOT)/tb/roc_tb_pkg.sv $(SIM_ROOT)/tb/roc_tb.sv $(BENCH_EXTRA)
BENCH_HEADER := $(SIM_ROOT)/tb/roc_partition_bench.svh
BENCH_TESTS  ?= workload rows config swap ring_reset core_reset both_resets ring_loop idle_word \
                burst_tail tail_reset late_request lost_order reset_sweep partition_workload partition_stall \
                partition_reset

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MODDUP \
                   -DFUNCTIONAL -j $(SIM_THREADS)

.PHONY: sim-bench sim-run sim-random sim-xcheck sim-xcheck-gates sim-lanes sim-clean bench-grades macro-count-bench macro-count

# ===============================================================
# Top-level bench, as sign-off runs it
# ===============================================================

$(SIM_BUILD)/bench/Vroc_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(BENCH_HEADER)
	mkdir -p $(SIM_BUILD)/bench
	verilator $(VERILATOR_FLAGS) --top-module roc_tb --Mdir $(SIM_BUILD)/bench \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(KIT_MODELS)

sim-bench: $(SIM_BUILD)/bench/Vroc_tb
	@status=0; for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BUILD)/bench/Vroc_tb +test=$$test +seed=$(SIM_SEED) +period_ns=$(PERIOD_NS) \
	    > $(SIM_BUILD)/bench/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/bench/$$test.log | tail -n 1); \
	  printf "%-12s %-11s %6.2f s\n" $$test "$$result" $$(echo "$$end - $$start" | bc); \
	  grep -h "^FIGURE" $(SIM_BUILD)/bench/$$test.log || true; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

sim-run: $(SIM_BUILD)/bench/Vroc_tb
	$(SIM_BUILD)/bench/Vroc_tb +test=$(TEST) +seed=$(SIM_SEED) +period_ns=$(PERIOD_NS)

# ===============================================================
# SRAM access counts in a window of the workload
# ===============================================================
# The counter is bound into both SRAM wrappers of this build only, and
# never into sign-off's bench. The window is read from the workload's
# FIGURE lines named by COUNT_FROM and COUNT_TO, unless COUNT_FROM_NS
# and COUNT_TO_NS give it in ns; the count run then has the window.
COUNT_BUILD   ?= $(SIM_BUILD)/macro_count
COUNT_OUT     ?= $(COUNT_BUILD)
COUNT_FROM    ?= readout_start_ns
COUNT_TO      ?= readout_end_ns
COUNT_FROM_NS ?=
COUNT_TO_NS   ?=
COUNT_RUN     := +test=workload +seed=1 +period_ns=$(PERIOD_NS)

$(COUNT_BUILD)/Vroc_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(BENCH_HEADER) $(SIM_ROOT)/tb/roc_macro_count.sv
	mkdir -p $(COUNT_BUILD)
	verilator $(VERILATOR_FLAGS) --top-module roc_tb --Mdir $(COUNT_BUILD) \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(SIM_ROOT)/tb/roc_macro_count.sv $(KIT_MODELS)

macro-count-bench: $(COUNT_BUILD)/Vroc_tb

macro-count: $(COUNT_BUILD)/Vroc_tb
	@mkdir -p $(COUNT_OUT); from="$(COUNT_FROM_NS)"; to="$(COUNT_TO_NS)"; \
	if [ -z "$$from" ] || [ -z "$$to" ]; then \
	  $(COUNT_BUILD)/Vroc_tb $(COUNT_RUN) > $(COUNT_OUT)/window.log 2>&1 \
	    || { echo "macro-count: window run failed, see $(COUNT_OUT)/window.log"; exit 1; }; \
	  grep -qx "BENCH PASS" $(COUNT_OUT)/window.log \
	    || { echo "macro-count: window run did not pass, see $(COUNT_OUT)/window.log"; exit 1; }; \
	  figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { value = $$3 } END { print value }' \
	    $(COUNT_OUT)/window.log; }; \
	  [ -n "$$from" ] || from=$$(figure $(COUNT_FROM)); \
	  [ -n "$$to" ] || to=$$(figure $(COUNT_TO)); \
	  for pair in "$(COUNT_FROM)=$$from" "$(COUNT_TO)=$$to"; do \
	    [ -n "$${pair#*=}" ] || { echo "macro-count: no FIGURE $${pair%%=*} in $(COUNT_OUT)/window.log"; exit 1; }; \
	  done; \
	fi; \
	awk -v from="$$from" -v to="$$to" 'BEGIN { exit !(from ~ /^[0-9.]+$$/ && to ~ /^[0-9.]+$$/ && to + 0 > from + 0) }' \
	  || { echo "macro-count: window from '$$from' ns to '$$to' ns is not a time span"; exit 1; }; \
	echo "macro-count: window $$from ns to $$to ns"; \
	$(COUNT_BUILD)/Vroc_tb $(COUNT_RUN) +count_from_ns=$$from +count_to_ns=$$to > $(COUNT_OUT)/count.log 2>&1 \
	  || { echo "macro-count: count run failed, see $(COUNT_OUT)/count.log"; exit 1; }; \
	grep -qx "BENCH PASS" $(COUNT_OUT)/count.log \
	  || { echo "macro-count: count run did not pass, see $(COUNT_OUT)/count.log"; exit 1; }; \
	lines=$$(grep -c "^MACRO_COUNT " $(COUNT_OUT)/count.log || true); \
	[ "$$lines" -gt 0 ] || { echo "macro-count: no MACRO_COUNT line in $(COUNT_OUT)/count.log"; exit 1; }; \
	echo "macro-count: $$lines instances counted in $(COUNT_OUT)/count.log"

# ===============================================================
# Bench at both grades and several seeds
# ===============================================================
# One build serves every period and seed. Each grade's runs together
# must fill every phase bin of each crossing.
GRADE_PERIODS ?= 7.1429 6.25
GRADE_SEEDS   ?= 1 2 3
GRADE_TESTS   ?= $(BENCH_TESTS)
GRADES        := $(SIM_BUILD)/grades

bench-grades: $(SIM_BUILD)/bench/Vroc_tb
	@rm -rf $(GRADES); mkdir -p $(GRADES); status=0; \
	printf "%-20s %-8s %-4s %-11s %s\n" test period seed result seconds | tee $(GRADES)/runs.txt; \
	for period in $(GRADE_PERIODS); do \
	  for seed in $(GRADE_SEEDS); do \
	    mkdir -p $(GRADES)/$$period/$$seed; \
	    for test in $(GRADE_TESTS); do \
	      log=$(GRADES)/$$period/$$seed/$$test.log; \
	      start=$$(date +%s.%N); \
	      $(SIM_BUILD)/bench/Vroc_tb +test=$$test +seed=$$seed +period_ns=$$period > $$log 2>&1; \
	      end=$$(date +%s.%N); \
	      result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	      [ -n "$$result" ] || result="BENCH NONE"; \
	      seconds=$$(awk -v start=$$start -v end=$$end 'BEGIN { printf "%.2f", end - start }'); \
	      printf "%-20s %-8s %-4s %-11s %6s\n" $$test $$period $$seed "$$result" $$seconds | tee -a $(GRADES)/runs.txt; \
	      [ "$$result" = "BENCH PASS" ] || status=1; \
	    done; \
	  done; \
	  python3 $(PHASE_BINS) $(GRADES)/$$period/*/*.log || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "bench-grades: every run passed" || { echo "bench-grades: FAIL"; exit 1; }

# Random start state, as the gate-level runs of sign-off use it
$(SIM_BUILD)/random/Vroc_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(BENCH_HEADER)
	mkdir -p $(SIM_BUILD)/random
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module roc_tb \
	  --Mdir $(SIM_BUILD)/random $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(KIT_MODELS)

sim-random: $(SIM_BUILD)/random/Vroc_tb
	@status=0; for test in $(BENCH_TESTS); do \
	  $(SIM_BUILD)/random/Vroc_tb +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	    +test=$$test +seed=$(SIM_SEED) +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/random/$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/random/$$test.log | tail -n 1); \
	  echo "$$test: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ===============================================================
# Four-state check of the control outputs after reset
# ===============================================================

# Poppy keeps the last of two modules of one name, so the bench's own
# cell models go after the kit's (POPPY_MODELS, below).
$(SIM_BUILD)/xcheck/files.f: $(RTL_FILES) $(SIM_ROOT)/tb/roc_xcheck_tb.sv
	mkdir -p $(SIM_BUILD)/xcheck
	printf "%s\n" -DFUNCTIONAL $(RTL_FILES) $(POPPY_MODELS) $(SIM_ROOT)/tb/roc_xcheck_tb.sv > $@

sim-xcheck: $(SIM_BUILD)/xcheck/files.f
	poppy sim -f $(SIM_BUILD)/xcheck/files.f --top roc_xcheck_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/xcheck/cache \
	  | tee $(SIM_BUILD)/xcheck/run.log
	grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/xcheck/run.log | tail -n 1 | grep -qx "BENCH PASS"

# ===============================================================
# Clock-gate enables known after reset, same bench
# ===============================================================
# Poppy keeps the last of two modules of one name, where Verilator
# keeps the first, so the bench's own cell models go after the kit's
# here. With the kit's divider flop the divided clocks rise after the
# clk_core registers have taken their new values.
XGATES         := $(SIM_BUILD)/xcheck_gates
XGATES_CHECKER := verif/xstate/roc_gate_enable_check.sv
POPPY_MODELS   := $(filter-out $(OWN_MODELS),$(KIT_MODELS)) $(OWN_MODELS)

$(XGATES)/files.f: $(RTL_FILES) $(SIM_ROOT)/tb/roc_xcheck_tb.sv $(XGATES_CHECKER)
	mkdir -p $(XGATES)
	printf "%s\n" -DFUNCTIONAL $(RTL_FILES) $(POPPY_MODELS) $(SIM_ROOT)/tb/roc_xcheck_tb.sv $(XGATES_CHECKER) > $@

sim-xcheck-gates: $(XGATES)/files.f
	@status=0; \
	poppy sim -f $(XGATES)/files.f --top roc_xcheck_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(XGATES)/cache \
	  > $(XGATES)/run.log 2>&1 || status=$$?; \
	grep -E "^BENCH|GATE (CHECK|UNKNOWN|IDLE)" $(XGATES)/run.log || true; \
	result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(XGATES)/run.log | tail -n 1); \
	summary=$$(grep -E "^GATE CHECK: " $(XGATES)/run.log | tail -n 1); \
	shown=$$(grep -c "GATE UNKNOWN" $(XGATES)/run.log || true); \
	read gates clocked edges unknown <<< "$$(echo "$$summary" | awk '{ print $$3, $$6, $$10, $$13 }')"; \
	[ "$$result" = "BENCH PASS" ] || { echo "sim-xcheck-gates: FAIL, no BENCH PASS"; exit 1; }; \
	[ -n "$$summary" ] || { echo "sim-xcheck-gates: FAIL, no GATE CHECK line"; exit 1; }; \
	[ "$$shown" -eq 0 ] && [ "$$unknown" = "0" ] || { echo "sim-xcheck-gates: FAIL, unknown enables"; exit 1; }; \
	[ "$$gates" -gt 0 ] && [ "$$clocked" -gt 0 ] && [ "$$edges" -gt 0 ] \
	  || { echo "sim-xcheck-gates: FAIL, no clock gate checked"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "sim-xcheck-gates: FAIL, the simulator exited with $$status"; exit 1; }; \
	echo "sim-xcheck-gates: $$clocked of $$gates clock gates clocked after reset, every enable known"

# ===============================================================
# Partition workload at LANES 2, 3 and 4
# ===============================================================

# The bench top passes its own LANES to roc_partition, and the
# simulator sets that top-level parameter from the command line.
PARTITION_FILES := $(wildcard rtl/lib/*.sv) $(wildcard rtl/partition/*.sv) $(MODEL_FILES) \
                   tb/roc_partition_tb.sv

$(SIM_BUILD)/lanes%/Vroc_partition_tb: $(PARTITION_FILES) tb/roc_partition_bench.svh
	mkdir -p $(SIM_BUILD)/lanes$*
	verilator $(VERILATOR_FLAGS) --top-module roc_partition_tb -GLANES=$* \
	  --Mdir $(SIM_BUILD)/lanes$* $(PARTITION_FILES) $(KIT_MODELS)

sim-lanes: $(SIM_BUILD)/lanes2/Vroc_partition_tb $(SIM_BUILD)/lanes3/Vroc_partition_tb \
           $(SIM_BUILD)/lanes4/Vroc_partition_tb
	@status=0; for lanes in 2 3 4; do \
	  $(SIM_BUILD)/lanes$$lanes/Vroc_partition_tb +period_ns=$(PERIOD_NS) \
	    > $(SIM_BUILD)/lanes$$lanes/run.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/lanes$$lanes/run.log | tail -n 1); \
	  echo "LANES $$lanes: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

sim-clean:
	rm -rf $(SIM_BUILD)
