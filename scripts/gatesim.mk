# ---------------------------------------------------------------
# gatesim.mk : routed netlists simulated with the layout's delays
# ---------------------------------------------------------------
# The final netlists of both levels run with the SDF of each corner
# (scripts/sdf.mk) in the testbench's pin-timing mode; each run's
# timing-check violations are judged against the exclusion lists built
# from the netlist. Runs go side by side, GATESIM_JOBS at a time.
GATESIM          := $(BUILD)/gatesim
GATESIM_LISTS    := $(GATESIM)/lists
GATESIM_JOBS     ?= 4
GATESIM_SEED     ?= 1
GATESIM_PERIODS  := 7.1429 6.25
GATESIM_CORNERS  := slow fast
GATESIM_TESTS    := rows core_reset both_resets ring_reset swap reset_sweep assert_sweep
GATESIM_FAULT_PERIOD := 6.25

# The assertion sweep also judges the setup and hold of the dividers and
# of the partition gates inside the reset windows. The power-up reset
# still excuses them, because the gates' enable is unknown until its
# registers are first clocked. Each hub's clock_run register samples the
# reset stage, which rst_n clears at any time. It takes the assertion as
# a synchronizer's first stage does, and the dividers and gates read it
# a clk_core period later, so its checks are excused by name. The core
# port's burst_active and ped_wake take the assertion in the same way
# and are left to the reset window.
GATESIM_VERDICT_assert_sweep := --judge-in-windows '^u_hub[0-4]\.u_(word|col)_divider\.u_flop' \
                                --judge-in-windows '^u_hub[0-3]\.g_partition\.u_(core|word|col)_gate\.u_gate' \
                                --excuse '^u_hub[0-4]\.clock_run' clock_run_sample

# ===============================================================
# Exclusion lists
# ===============================================================
$(GATESIM_LISTS)/exclusions.tsv: $(GATESIM_NETLISTS) constraints/roc_top.func.sdc $(call views_kit_libs,slow) \
  scripts/tchk_lists.tcl
	@mkdir -p $(GATESIM_LISTS)
	TOP=roc_top LIBS="$(call views_kit_libs,slow)" NETLISTS="$(GATESIM_NETLISTS)" SDC=constraints/roc_top.func.sdc \
	OUT=$(GATESIM_LISTS) $(PIN_CPUS) sta -no_init -no_splash -exit scripts/tchk_lists.tcl \
	  > $(GATESIM)/lists.log 2>&1 || { tail -20 $(GATESIM)/lists.log; rm -f $@; exit 1; }
	@grep "^tchk_lists:" $(GATESIM)/lists.log

# ===============================================================
# Plusargs of each corner
# ===============================================================
# The bench counts a reset release from the edge at which its
# synchronizer sees it: the pin time plus the reset input's delay to
# the synchronizer, against the clock's insertion to it, both from
# static timing on the SDF (late at slow, early at fast).
$(GATESIM)/%.plusargs: $(SDF_OUT)/period.%/summary.tsv
	@mkdir -p $(GATESIM)
	@column=$(if $(filter fast,$*),3,4); \
	core=$$(awk -F'\t' -v c=$$column '$$1 == "clk_core" { print $$c; exit }' $(SDF_OUT)/period.$*/insertion.tsv); \
	ring=$$(awk -F'\t' -v c=$$column '$$1 == "clk_ring" { print $$c; exit }' $(SDF_OUT)/period.$*/insertion.tsv); \
	core_reset=$$(awk -F'\t' -v c=$$column '$$1 == "rst_n" { print $$c; exit }' $(SDF_OUT)/period.$*/reset_inputs.tsv); \
	ring_reset=$$(awk -F'\t' -v c=$$column '$$1 == "ring_rst_n" { print $$c; exit }' $(SDF_OUT)/period.$*/reset_inputs.tsv); \
	[ -n "$$core" ] && [ -n "$$ring" ] && [ -n "$$core_reset" ] && [ -n "$$ring_reset" ] \
	  || { echo "no insertion or reset input delay in $(SDF_OUT)/period.$*"; exit 1; }; \
	printf "+pin_timing\n+core_sync_ns=%s\n+ring_sync_ns=%s\n+core_reset_ns=%s\n+ring_reset_ns=%s\n+seed=$(GATESIM_SEED)\n" \
	  $$core $$ring $$core_reset $$ring_reset > $@

# The tight run takes static timing's shortest period less 0.2 ns.
$(GATESIM)/tight.plusargs: $(SDF_OUT)/period.slow/summary.tsv
	@mkdir -p $(GATESIM)
	@period=$$(awk -F'\t' '$$1 == "tight_period" { print $$2 }' $<); \
	[ -n "$$period" ] || { echo "no tight period in $<"; exit 1; }; \
	printf "+period_ns=%s\n" $$period > $@

# ===============================================================
# Runs
# ===============================================================
# $(call gatesim_case,NAME,SDF,CORNER,PLUSARGS,VERDICT_OPTIONS,EXTRA_PREREQUISITES)
define gatesim_case
$(GATESIM)/$(1)/verdict.tsv: $(2) $(GATESIM_LISTS)/exclusions.tsv $(GATESIM)/$(3).plusargs $(GATESIM_FILES) $(6) \
  scripts/gatesim_verdict.py scripts/tchk_judge.py tools/gatesim_log.py
	$$(call gatesim_run,$(2),$(3),-f $(GATESIM)/$(3).plusargs $(4),$(GATESIM)/$(1))
	python3 scripts/gatesim_verdict.py --run $(GATESIM)/$(1) --name $(1) --lists $(GATESIM_LISTS) $(5) \
	  || { rm -f $$@; exit 1; }

GATESIM_VERDICTS += $(GATESIM)/$(1)/verdict.tsv
endef

$(foreach corner,$(GATESIM_CORNERS),$(foreach period,$(GATESIM_PERIODS),$(foreach test,$(GATESIM_TESTS),\
  $(eval $(call gatesim_case,$(corner).$(period).$(test),$(SDF_OUT)/roc_top.$(corner).models.sdf,$(corner),\
    +test=$(test) +period_ns=$(period) $(GATESIM_ARGS_$(test)),$(GATESIM_VERDICT_$(test)))))))

# Static timing's shortest period less 0.2 ns: every failing violation
# lies at an endpoint that static timing lists.
$(eval $(call gatesim_case,slow.tight.rows,$(SDF_OUT)/roc_top.slow.models.sdf,slow,\
  -f $(GATESIM)/tight.plusargs +test=rows $(GATESIM_ARGS_rows),\
  --expect fail --checks setup --endpoints $(SDF_OUT)/period.slow/failing_endpoints.tsv,$(GATESIM)/tight.plusargs))

# The plan's 0.5 ns on the tables' read stays inside the read's margin
# on the SDF's delays, so that run passes; the delay from static
# timing fails the table read registers.
$(eval $(call gatesim_case,slow.$(GATESIM_FAULT_PERIOD).table_0.5ns,$(SDF_OUT)/roc_top.slow.pedestal_read.sdf,slow,\
  +test=rows +period_ns=$(GATESIM_FAULT_PERIOD) $(GATESIM_ARGS_rows),))
$(eval $(call gatesim_case,slow.$(GATESIM_FAULT_PERIOD).table_late,$(SDF_OUT)/roc_top.slow.table_late.sdf,slow,\
  +test=rows +period_ns=$(GATESIM_FAULT_PERIOD) $(GATESIM_ARGS_rows),\
  --expect fail --checks setup --instances 'u_pedestal_table\.pedestal_word'))

# A reset release planted inside a partition reset pin's recovery limit.
$(eval $(call gatesim_case,slow.$(GATESIM_FAULT_PERIOD).reset_plant,$(SDF_OUT)/roc_top.slow.reset_plant.sdf,slow,\
  +test=core_reset +period_ns=$(GATESIM_FAULT_PERIOD),\
  --expect fail --checks recovery removal --instances '^$(SDF_PLANT_PARTITION)\.'))

# ===============================================================
# Scan shift
# ===============================================================
# The top's final netlists shift at 25 MHz with the late delays of
# the slow corner and the early ones of the fast corner, from the SDF
# fitted to the kit's models (scripts/sdf.mk). The bench drives and
# reads the pins at the edges of the shift budgets, which count from
# the top's mean register clock as the views' shift constraints of
# that corner give it.
SCAN_SDF_NETLISTS = $(VIEWS)/roc_partition.routed.v $(VIEWS)/roc_top.routed.v
SCAN_SDF_OUT      = $(CHECKS)/roc_top/scan_sdf

check-scan-shift-sdf-slow check-scan-shift-sdf-fast: check-scan-shift-sdf-%: $(SDF_OUT)/roc_top.%.models.sdf
	@mkdir -p $(SCAN_SDF_OUT)/$*
	scripts/scan_chains.py --top roc_top $(addprefix --netlist ,$(SCAN_SDF_NETLISTS)) --chains 16 \
	  --out $(SCAN_SDF_OUT)/$* > $(SCAN_SDF_OUT)/$*/chains.log
	@sdc=$(VIEWS)/roc_top.shift.$*.sdc; \
	early=$$(sed -n 's/^set core_clock_early  *\([-0-9.]*\)$$/\1/p' $$sdc); \
	late=$$(sed -n 's/^set core_clock_late  *\([-0-9.]*\)$$/\1/p' $$sdc); \
	[ -n "$$early" ] && [ -n "$$late" ] || { echo "check-scan-shift-sdf-$*: no mean clock arrival in $$sdc" >&2; exit 1; }; \
	{ printf "+pin_timing\n+clock_early=%s\n+clock_late=%s\n" $$early $$late; cat $(SCAN_SDF_OUT)/$*/plusargs.f; } \
	  > $(SCAN_SDF_OUT)/$*/timing.f
	$(call scan_sdf_run,$(SCAN_SDF_NETLISTS),$(SDF_OUT)/roc_top.$*.models.sdf,$(call gatesim_delays,$*),$(SCAN_SDF_OUT)/$*/timing.f,$(SCAN_SDF_OUT)/$*)

check-scan-shift-sdf:
	@failed=""; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory check-scan-shift-sdf-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-scan-shift-sdf failed:$$failed"; exit 1; fi

.PHONY: check-scan-shift-sdf check-scan-shift-sdf-slow check-scan-shift-sdf-fast

# ===============================================================
# Summary
# ===============================================================
gatesim-runs: $(GATESIM_VERDICTS)

gatesim:
	@status=0; $(MAKE) --no-print-directory -k -j $(GATESIM_JOBS) gatesim-runs || status=$$?; \
	$(MAKE) --no-print-directory check-scan-shift-sdf > $(GATESIM)/scan.log 2>&1 || status=1; \
	grep -h "^scan shift with delays\|^simulation" $(GATESIM)/scan.log; \
	{ printf "run\texpect\tbench\tviolations\tby_list\tby_window\tfailing\tseconds\tresult\tnotes\n"; \
	  for verdict in $(GATESIM_VERDICTS); do \
	    if [ -f $$verdict ]; then tail -n 1 $$verdict; \
	    else printf "%s\t-\t-\t-\t-\t-\t-\t-\tFAIL\tno verdict\n" $$(basename $$(dirname $$verdict)); fi; \
	  done; } > $(GATESIM)/summary.tsv; \
	awk -F'\t' '{ printf "%-34s %-6s %-5s %6s %5s %5s %6s %8s  %-5s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }' \
	  $(GATESIM)/summary.tsv; \
	failed=$$(awk -F'\t' 'NR > 1 && $$9 != "pass"' $(GATESIM)/summary.tsv | wc -l); \
	if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then echo "gatesim: FAIL, $$failed runs"; exit 1; fi; \
	echo "gatesim: $$(($$(wc -l < $(GATESIM)/summary.tsv) - 1)) runs passed"

.PHONY: gatesim gatesim-runs
