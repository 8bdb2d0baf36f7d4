# ---------------------------------------------------------------
# power.mk : sign-off power by unit and register group
# ---------------------------------------------------------------
# POWER_RUNS_<level> lists the windows of a level as LABEL=DIR, each a
# whole sign-off run of that level, and POWER_NETLISTS_<level> as
# LABEL=FILE the netlists of runs whose folder has no layout/final.v.
# By default the one window is the workload of this build's sign-off.
POWER_BREAKDOWN := $(BUILD)/power/breakdown
POWER_LEVELS    := roc_partition roc_top

POWER_RUNS_roc_partition     ?= workload=$(CHECKS_SIGNOFF)/roc_partition
POWER_RUNS_roc_top           ?= workload=$(CHECKS_SIGNOFF)/roc_top
POWER_NETLISTS_roc_partition ?=
POWER_NETLISTS_roc_top       ?=

POWER_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(addprefix power-breakdown-,$(POWER_LEVELS)): power-breakdown-%:
	python3 scripts/power_breakdown.py $(addprefix --run ,$(POWER_RUNS_$*)) \
	  $(addprefix --netlist ,$(POWER_NETLISTS_$*)) --liberty $(POWER_LIBERTY) \
	  --slew-from $(CHECKS_SIGNOFF)/$*/report.json --out $(POWER_BREAKDOWN)/$*

power-breakdown:
	@failed=""; \
	for level in $(POWER_LEVELS); do \
	  $(MAKE) --no-print-directory power-breakdown-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "power-breakdown failed:$$failed"; exit 1; fi

# A run with a register of a block that no unit rule knows must stop
# the breakdown, and name the register.
POWER_FAULT     := $(BUILD)/power/fault
POWER_FAULT_RUN ?= $(CHECKS_SIGNOFF)/roc_partition

check-power-breakdown-fault:
	python3 tests/faults/power_unplaced.py $(POWER_FAULT_RUN) $(POWER_FAULT)/run
	@if python3 scripts/power_breakdown.py --run workload=$(POWER_FAULT)/run --liberty $(POWER_LIBERTY) \
	     --out $(POWER_FAULT)/out 2> $(POWER_FAULT)/stderr.txt; then \
	  echo "check-power-breakdown-fault: FAIL, the planted register was placed"; exit 1; \
	fi
	@cat $(POWER_FAULT)/stderr.txt
	@grep -q "cannot place instance u_monitor" $(POWER_FAULT)/stderr.txt \
	  || { echo "check-power-breakdown-fault: FAIL, the breakdown stopped for another reason"; exit 1; }
	@echo "check-power-breakdown-fault: passed"

.PHONY: power-breakdown $(addprefix power-breakdown-,$(POWER_LEVELS)) check-power-breakdown-fault
