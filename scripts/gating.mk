# ---------------------------------------------------------------
# gating.mk : clock gating checks, gated against open and by group
# ---------------------------------------------------------------
GATING         ?= $(BUILD)/gating
GATING_COMPARE ?= $(GATING)/compare
GATING_RESULTS ?= $(GATING)/check
GATING_PERIODS ?= 7.1429 6.25
GATING_SEED    ?= 1
GATING_TESTS   ?= $(BENCH_TESTS)
GATING_JOBS    ?= 6
GATING_SOURCE  := verif/gating
GATING_TRACE   := $(GATING_SOURCE)/roc_gating_trace.sv
GATING_CHECK   := $(GATING_SOURCE)/roc_gating_check.sv
GATING_COMMA   := ,
GATING_RUNS    := $(foreach period,$(GATING_PERIODS),$(addprefix $(period)/,$(GATING_TESTS) partition_bench))

# Gates that stay gated in the open build (+gating_keep). From commit
# cf31657 on every gated register keeps its own load condition, and
# every gate is forced open. In the first cut of release 4.0 the gates
# below hold values read after the cycle that follows the load, and
# forced open they change the function, so GATING_FIRST_CUT=1 keeps
# them (see verif/gating/README.md). The partition bench changes a
# request's column and data after its first cycle, so there the first
# cut keeps the staging gate too.
GATING_FIRST_CUT      ?=
GATING_KEEP_FIRST_CUT := u_hold_gate,u_low_gate,u_request_gate,u_config_gate,u_response_gate,u_number_gate,u_capture_gate
GATING_KEEP           ?= $(if $(GATING_FIRST_CUT),$(GATING_KEEP_FIRST_CUT))
GATING_KEEP_PARTITION ?= $(if $(GATING_FIRST_CUT),$(GATING_KEEP_FIRST_CUT)$(GATING_COMMA)u_staging_gate,$(GATING_KEEP))

GATING_OPEN_RTL := $(filter-out %/roc_clock_gate.sv,$(RTL_FILES)) $(GATING_SOURCE)/roc_clock_gate_open.sv

# The checkers follow the RTL in SIM_ROOT: the holding registers' pair
# and word of the first cut of release 4.0, and the ratio register's gate.
GATING_HOLD_KEY   := $(shell grep -l "hold_key" $(SIM_ROOT)/rtl/partition/roc_buffer.sv 2>/dev/null)
GATING_RATIO_GATE := $(shell grep -l "u_ratio_gate" $(SIM_ROOT)/rtl/partition/roc_partition.sv 2>/dev/null)
GATING_DEFINES    := $(if $(GATING_HOLD_KEY),-DROC_GATING_HOLD_KEY) $(if $(GATING_RATIO_GATE),-DROC_GATING_RATIO_GATE)

# ===============================================================
# Builds
# ===============================================================
# The gated build carries the traces and the group checkers, the open
# build the traces alone. The partition bench runs at LANES 4.
$(GATING)/gated/top/Vroc_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(BENCH_HEADER) $(GATING_TRACE) $(GATING_CHECK)
	@mkdir -p $(@D); echo "gating: building $@"
	verilator $(VERILATOR_FLAGS) $(GATING_DEFINES) --top-module roc_tb --Mdir $(@D) \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(GATING_TRACE) $(GATING_CHECK) $(KIT_MODELS) > $(@D)/build.log 2>&1 \
	  || { grep -m 5 "%Error" $(@D)/build.log; exit 1; }

$(GATING)/gated/partition/Vroc_partition_tb: $(RTL_FILES) $(MODEL_FILES) $(SIM_ROOT)/tb/roc_partition_tb.sv $(BENCH_HEADER) \
                                             $(GATING_TRACE) $(GATING_CHECK)
	@mkdir -p $(@D); echo "gating: building $@"
	verilator $(VERILATOR_FLAGS) $(GATING_DEFINES) --top-module roc_partition_tb -GLANES=4 --Mdir $(@D) \
	  $(RTL_FILES) $(MODEL_FILES) $(SIM_ROOT)/tb/roc_partition_tb.sv $(GATING_TRACE) $(GATING_CHECK) $(KIT_MODELS) \
	  > $(@D)/build.log 2>&1 || { grep -m 5 "%Error" $(@D)/build.log; exit 1; }

$(GATING)/open/top/Vroc_tb: $(GATING_OPEN_RTL) $(MODEL_FILES) $(BENCH_FILES) $(BENCH_HEADER) $(GATING_TRACE)
	@mkdir -p $(@D); echo "gating: building $@"
	verilator $(VERILATOR_FLAGS) --top-module roc_tb --Mdir $(@D) \
	  $(GATING_OPEN_RTL) $(MODEL_FILES) $(BENCH_FILES) $(GATING_TRACE) $(KIT_MODELS) > $(@D)/build.log 2>&1 \
	  || { grep -m 5 "%Error" $(@D)/build.log; exit 1; }

$(GATING)/open/partition/Vroc_partition_tb: $(GATING_OPEN_RTL) $(MODEL_FILES) $(SIM_ROOT)/tb/roc_partition_tb.sv $(BENCH_HEADER) \
                                            $(GATING_TRACE)
	@mkdir -p $(@D); echo "gating: building $@"
	verilator $(VERILATOR_FLAGS) --top-module roc_partition_tb -GLANES=4 --Mdir $(@D) \
	  $(GATING_OPEN_RTL) $(MODEL_FILES) $(SIM_ROOT)/tb/roc_partition_tb.sv $(GATING_TRACE) $(KIT_MODELS) \
	  > $(@D)/build.log 2>&1 || { grep -m 5 "%Error" $(@D)/build.log; exit 1; }

GATING_GATED_BUILDS := $(GATING)/gated/top/Vroc_tb $(GATING)/gated/partition/Vroc_partition_tb
GATING_OPEN_BUILDS  := $(GATING)/open/top/Vroc_tb $(GATING)/open/partition/Vroc_partition_tb

# ===============================================================
# Runs
# ===============================================================
# $(call gating_run,VARIANT,PERIOD,TEST,LOG,PLUSARGS)
gating_run = $(if $(filter partition_bench,$(3)), \
  $(GATING)/$(1)/partition/Vroc_partition_tb +period_ns=$(2) $(5), \
  $(GATING)/$(1)/top/Vroc_tb +test=$(3) +seed=$(GATING_SEED) +period_ns=$(2) $(5)) > $(4) 2>&1 || true

# compare/VARIANT/PERIOD/TEST.log, with the trace beside it
$(GATING_COMPARE)/%.log: FORCE
	@mkdir -p $(@D)
	@$(call gating_run,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)),$(word 3,$(subst /, ,$*)),$@, \
	  +gating_trace=$(@:.log=.trace) $(if $(filter open,$(word 1,$(subst /, ,$*))),+gating_keep=$(if \
	  $(filter partition_%,$(word 3,$(subst /, ,$*))),$(GATING_KEEP_PARTITION),$(GATING_KEEP))))

# One verdict a run, holding the first difference. The traces take up
# to 60 MB a run and are deleted once judged, unless GATING_KEEP_TRACES
# is set.
$(GATING_COMPARE)/%.verdict: $(GATING_COMPARE)/gated/%.log $(GATING_COMPARE)/open/%.log
	@mkdir -p $(@D); python3 $(GATING_SOURCE)/gating_compare.py --run $* $(if $(GATING_KEEP_TRACES),,--drop-traces) \
	  $(GATING_COMPARE)/gated/$*.log $(GATING_COMPARE)/open/$*.log > $@ || true

.PRECIOUS: $(GATING_COMPARE)/%.log

# check/PERIOD/TEST.log
$(GATING_RESULTS)/%.log: FORCE
	@mkdir -p $(@D)
	@$(call gating_run,gated,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)),$@)

# ===============================================================
# Check 1: gated against forced open
# ===============================================================

gating-compare: $(GATING_GATED_BUILDS) $(GATING_OPEN_BUILDS)
	@rm -rf $(GATING_COMPARE); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(GATING_JOBS) $(addprefix $(GATING_COMPARE)/,$(addsuffix .verdict,$(GATING_RUNS))) \
	  || { echo "gating-compare: FAIL, the runs could not be made"; exit 1; }; \
	python3 $(GATING_SOURCE)/gating_compare.py --summary $(GATING_COMPARE) $(GATING_RUNS) \
	  --seconds $$(( $$(date +%s) - start )) $(if $(GATING_COMPARE_BASELINE),--baseline $(GATING_COMPARE_BASELINE))

# ===============================================================
# Check 2: group checkers in the gated build
# ===============================================================

gating-check: $(GATING_GATED_BUILDS)
	@rm -rf $(GATING_RESULTS); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(GATING_JOBS) $(addprefix $(GATING_RESULTS)/,$(addsuffix .log,$(GATING_RUNS))) \
	  || { echo "gating-check: FAIL, the runs could not be made"; exit 1; }; \
	python3 $(GATING_SOURCE)/gating_check.py $(GATING_RESULTS) $(GATING_RUNS) --seconds $$(( $$(date +%s) - start )) \
	  $(if $(GATING_RATIO_GATE),--also ratio) $(if $(GATING_RESULTS_BASELINE),--baseline $(GATING_RESULTS_BASELINE))

# ===============================================================
# Planted late enables
# ===============================================================
# Each fault is planted in a copy of the sources. Both checks run first
# on the sources as they are, and then on each copy, where each must
# fail with a verdict that differs from the clean one in some run.
# One cycle's delay of a hub enable is within its margin, so the hub
# fault delays it by two. Partition 3's gates closed in reset change
# no port or SRAM write, so only the group checkers judge that fault.
GATING_FAULTS ?= staging hub2 reset3

check-gating-fault:
	@mkdir -p $(GATING)/fault; status=0; \
	$(MAKE) --no-print-directory gating-compare > $(GATING)/fault/clean-gating-compare.log 2>&1 || true; \
	$(MAKE) --no-print-directory gating-check > $(GATING)/fault/clean-gating-check.log 2>&1 || true; \
	for check in gating-compare gating-check; do \
	  grep -q "^$$check: " $(GATING)/fault/clean-$$check.log \
	    || { echo "check-gating-fault: FAIL, no verdict of $$check on the clean sources"; exit 1; }; \
	done; \
	for fault in $(GATING_FAULTS); do \
	  copy=$(GATING)/fault/$$fault; \
	  python3 tests/faults/gating_late_enable.py $$fault $$copy/source $(SIM_ROOT) || exit 1; \
	  case $$fault in reset3) checks="gating-check" ;; *) checks="gating-compare gating-check" ;; esac; \
	  for check in $$checks; do \
	    log=$$copy/$$check.log; \
	    if $(MAKE) --no-print-directory $$check SIM_ROOT=$$copy/source GATING=$$copy \
	         GATING_COMPARE=$$copy/compare GATING_RESULTS=$$copy/check \
	         GATING_COMPARE_BASELINE=$(GATING_COMPARE) GATING_RESULTS_BASELINE=$(GATING_RESULTS) > $$log 2>&1; then \
	      echo "check-gating-fault: $$fault: $$check passed, see $$log"; status=1; \
	    elif grep -q "^$$check: [1-9][0-9]* of [0-9]* runs changed" $$log; then \
	      echo "check-gating-fault: $$fault: $$check failed"; \
	      grep -m 1 "^  [0-9]" $$log; grep "^$$check: " $$log; \
	    else \
	      echo "check-gating-fault: $$fault: $$check failed alike on the clean sources or could not run, see $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "check-gating-fault: passed" || { echo "check-gating-fault: FAIL"; exit 1; }

.PHONY: gating-compare gating-check check-gating-fault
