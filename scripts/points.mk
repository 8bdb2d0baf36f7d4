# ---------------------------------------------------------------
# points.mk : power points of both levels
# ---------------------------------------------------------------

POWER_BUILD  := $(BUILD)/power
POINTS_FILES := $(POWER_BUILD)/points
POINTS_OUT   := $(CHECKS_SIGNOFF)/points
MAIN_POINT   := readout_func_typ
POWER_POINTS := idle_func_typ readout_func160_typ idle_func160_typ readout_func_fast \
                readout_func160_fast idle_func_slow

# ===============================================================
# Point files
# ===============================================================
# The partition's readout points carry the SRAM clock energy that
# sign-off's weighting leaves out, from the access counts of each
# grade priced at each corner.
MACRO_DIR     := $(POWER_BUILD)/macro
MACRO_GRADES  := func:7.1429 func160:6.25
MACRO_CORNERS := typ_1p20V_25C fast_1p32V_m55C

power-macro: macro-count-bench
	@for grade in $(MACRO_GRADES); do \
	  mode=$${grade%%:*}; period=$${grade#*:}; \
	  $(MAKE) --no-print-directory macro-count PERIOD_NS=$$period COUNT_OUT=$(MACRO_DIR)/$$mode || exit 1; \
	  for corner in $(MACRO_CORNERS); do \
	    python3 scripts/macro_energy.py --count $(MACRO_DIR)/$$mode/count.log --liberty $(SRAM_LIBERTY) \
	      --corner $$corner --partition u_partition0 --out $(MACRO_DIR)/$$mode/$$corner || exit 1; \
	  done; \
	done

power-point-files: power-macro
	python3 scripts/power_points.py --macro $(MACRO_DIR) --out $(POINTS_FILES)

check-power-points: power-point-files
	@status=0; for file in $(POINTS_FILES)/*.toml; do \
	  committed=signoff/power/$$(basename $$file); \
	  if ! cmp -s $$file $$committed; then echo "FAIL  $$committed differs from $$file"; status=1; fi; \
	done; \
	for file in signoff/power/*.toml; do \
	  [ -f $(POINTS_FILES)/$$(basename $$file) ] || { echo "FAIL  $$file is no point"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "check-power-points: every point file is current" || { echo "check-power-points: FAIL"; exit 1; }

# ===============================================================
# Sign-off runs of the points
# ===============================================================
# The partition's power and IR of each point come first. The top then
# counts each partition at that run's figure, passed in as the
# partition's macro power, since sign-off takes a block's own run only
# where the whole run passed. Each run judges its point's goals too
# (release 4.0's power targets), with the placement check for the
# die-area goals that the limits hold and, at the top, the bench for
# its throughput and latency goals.
power-points:
	@failed=""; \
	for point in $(POWER_POINTS); do \
	  signoff run signoff/roc_partition.toml --only placement,power,ir,goals -D run_name=roc_partition_$$point \
	    -D power_point=signoff/power/roc_partition.$$point.toml \
	    --out $(POINTS_OUT)/$$point/roc_partition -j $(THREADS) || failed="$$failed roc_partition:$$point"; \
	  python3 scripts/power_points.py --top-point signoff/power/roc_top.$$point.toml \
	    --partition-report $(POINTS_OUT)/$$point/roc_partition/report.json \
	    --out $(POWER_BUILD)/runs/roc_top.$$point.toml || failed="$$failed partition-power:$$point"; \
	  signoff run signoff/roc_top.toml --only placement,bench,power,ir,goals -D run_name=roc_top_$$point \
	    -D power_point=$(POWER_BUILD)/runs/roc_top.$$point.toml \
	    --out $(POINTS_OUT)/$$point/roc_top -j $(THREADS) || failed="$$failed roc_top:$$point"; \
	done; \
	$(MAKE) --no-print-directory power-summary || failed="$$failed power-summary"; \
	$(MAKE) --no-print-directory power-points-breakdown || failed="$$failed power-points-breakdown"; \
	if [ -n "$$failed" ]; then echo "power-points failed:$$failed"; exit 1; fi; \
	echo "power-points passed"

power-summary:
	python3 scripts/power_summary.py --main $(CHECKS_SIGNOFF) --points $(POINTS_OUT) --out $(POWER_BUILD)/summary

# Readout beside idle at the typical corner, for each grade; the fast
# and slow points alone, with their own corner's Liberty
CORNER_LIBERTY_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CORNER_LIBERTY_slow := $(STD_LIB_SLOW)

power-points-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_BREAKDOWN=$(POWER_BUILD)/breakdown/func \
	  POWER_RUNS_roc_partition="readout=$(CHECKS_SIGNOFF)/roc_partition idle=$(POINTS_OUT)/idle_func_typ/roc_partition" \
	  POWER_RUNS_roc_top="readout=$(CHECKS_SIGNOFF)/roc_top idle=$(POINTS_OUT)/idle_func_typ/roc_top"
	$(MAKE) --no-print-directory power-breakdown POWER_BREAKDOWN=$(POWER_BUILD)/breakdown/func160 \
	  POWER_RUNS_roc_partition="readout=$(POINTS_OUT)/readout_func160_typ/roc_partition idle=$(POINTS_OUT)/idle_func160_typ/roc_partition" \
	  POWER_RUNS_roc_top="readout=$(POINTS_OUT)/readout_func160_typ/roc_top idle=$(POINTS_OUT)/idle_func160_typ/roc_top"
	for point in readout_func_fast readout_func160_fast idle_func_slow; do \
	  corner=$${point##*_}; window=$${point%%_*}; \
	  $(MAKE) --no-print-directory power-breakdown POWER_BREAKDOWN=$(POWER_BUILD)/breakdown/$$point \
	    POWER_LIBERTY=$$( [ $$corner = fast ] && echo $(CORNER_LIBERTY_fast) || echo $(CORNER_LIBERTY_slow) ) \
	    POWER_RUNS_roc_partition="$$window=$(POINTS_OUT)/$$point/roc_partition" \
	    POWER_RUNS_roc_top="$$window=$(POINTS_OUT)/$$point/roc_top" || exit 1; \
	done

.PHONY: power-macro power-points-breakdown power-point-files check-power-points power-points power-summary
