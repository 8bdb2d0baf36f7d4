# ---------------------------------------------------------------
# gatesim.mk : poppy runs of the routed netlists with SDF
# ---------------------------------------------------------------
GATESIM_THREADS ?= 3
GATESIM_NETLISTS = $(VIEWS)/roc_partition.routed.v $(VIEWS)/roc_top.routed.v
GATESIM_FILES    = $(foreach macro,$(MACROS),$(SRAM_MODELS)/$(macro).v) \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CELL_MODELS) \
                   $(GATESIM_NETLISTS) $(MODEL_FILES) $(BENCH_FILES) tb/roc_gate_memories.sv

# the slow corner takes the SDF's maximum delays, the fast its minimum
gatesim_delays = $(if $(filter fast,$(1)),min,max)

# $(call gatesim_run,SDF,CORNER,PLUSARGS,OUTDIR)
# The kit's timing models run without FUNCTIONAL and without the
# bench's own cell models, so every cell and SRAM takes its SDF entry.
# Negative limits act. Checks only report (notifiers rest) and the
# project's judge reads the report; -sdf_port_wires applies the wires
# to the top's output ports. gatesim_log.py fails the run unless every
# SDF entry was applied.
define gatesim_run
	@mkdir -p $(4)
	@rm -f $(4)/tchk.rpt $(4)/violations.tsv $(4)/verdict.tsv
	@printf "%s\n" $(GATESIM_FILES) > $(4)/files.f
	@start=$$(date +%s.%N); status=0; \
	poppy sim -f $(4)/files.f --top roc_tb --top roc_gate_memories -sdf $(call gatesim_delays,$(2)):roc_tb.dut=$(1) -sdf_port_wires \
	  -neg_tchk --violations warn -tchk_report $(4)/tchk.rpt --threads $(GATESIM_THREADS) \
	  --build-threads $(GATESIM_THREADS) --cache $(4)/cache $(3) > $(4)/run.log 2>&1 || status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v status=$$status \
	  'BEGIN { printf "%.1f s wall, exit %d\n", end - start, status }' > $(4)/time.txt
	python3 tools/gatesim_log.py --log $(4)/run.log --report $(4)/tchk.rpt --out $(4)/violations.tsv
endef

# The annotation check must stop on a log whose annotation line shows
# entries left over.
check-gatesim-log-input:
	@if python3 tools/gatesim_log.py --log tools/sdf_partial.log > $(BUILD)/gatesim_log_input.txt 2>&1; then \
	  echo "check-gatesim-log-input: an incomplete annotation passed"; exit 1; fi
	@cat $(BUILD)/gatesim_log_input.txt
.PHONY: check-gatesim-log-input
