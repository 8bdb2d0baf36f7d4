# ---------------------------------------------------------------
# checks.mk : project checks beside the sign-off command
# ---------------------------------------------------------------
# The checks read the top's layout of this revision; TOP_LEVEL names
# another run of the top (a check folder and sign-off run of its own).
TOP_LEVEL       ?= roc_top
CHECKS          ?= $(BUILD)/checks$(if $(filter-out roc_top,$(TOP_LEVEL)),/$(TOP_LEVEL))
# whole runs go to the sign-off default folder, where the top finds
# the partition's verdict
CHECKS_SIGNOFF  := $(BUILD)/signoff
PARTITION_STAGE ?= eco
TOP_STAGE       ?= eco
TOP_GDS         ?= $(BUILD)/$(TOP_LEVEL)/gds/roc_top.gds
PARTITIONS      := u_partition0 u_partition1 u_partition2 u_partition3
CHECK_MODES     := func func160 shift
CHECK_CORNERS   := slow fast

roc_partition_STAGE := $(PARTITION_STAGE)
roc_top_STAGE       := $(TOP_STAGE)
roc_partition_DIR    = $(BUILD)/roc_partition/$(PARTITION_STAGE)
roc_top_DIR          = $(BUILD)/$(TOP_LEVEL)/$(TOP_STAGE)
roc_partition_RUN   := roc_partition
roc_top_RUN          = $(TOP_LEVEL)

# SPARES_USED names the list of the top's spare cells that a
# metal-only change put to use; the checks take them for function
# cells. Empty for a base release.
SPARES_USED               ?=
roc_partition_SPARES_USED :=
roc_top_SPARES_USED        = $(SPARES_USED)

roc_partition_NETLISTS = $(roc_partition_DIR)/roc_partition.v
roc_top_NETLISTS       = $(roc_partition_DIR)/roc_partition.v $(roc_top_DIR)/roc_top.v
roc_partition_LEFS     = $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)
roc_top_LEFS           = $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) $(TOP_ABSTRACT)/roc_partition.lef
roc_partition_RC_LIBS  = $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)
roc_top_RC_LIBS        = $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) $(TOP_ABSTRACT)/slow/roc_partition.lib
CORNER_LIBS_slow       = $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)
CORNER_LIBS_fast       = $(STD_LIB_FAST) $(MACRO_LIBS_FAST)

# Before the tree is built the SDC keeps its port budgets on the
# ideal clock.
tree_built = $(if $(filter floorplan place,$($(1)_STAGE)),0,1)

# $(call input_stamp,STAMP,FILES,SETTINGS,MADE_HERE)
# As the flow's content stamps, but the files are read here and never
# made: a check runs on what the flow left, and a missing one fails.
# Only MADE_HERE, files of these checks, are made first.
define input_stamp
$(1): $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new || { rm -f $$@.new; echo "missing input of $$@" >&2; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# ===============================================================
# Parasitics
# ===============================================================
# Sign-off's own extraction is used when a sign-off run of this
# folder has left it; otherwise the level is extracted, or estimated
# from placement, here.
own_spef   = $(CHECKS)/$(1)/parasitics/$(1).spef
check_spef = $(or $(firstword $(wildcard $(CHECKS_SIGNOFF)/$($(1)_RUN)/parasitics/$(2)_*.spef)),$(call own_spef,$(1)))

define parasitics_rule
$$(eval $$(call input_stamp,$(CHECKS)/$(1)/parasitics/inputs.sha,$($(1)_DIR)/$(1).def $($(1)_LEFS) scripts/parasitics.tcl $(RC_FILES),$($(1)_STAGE)))

$(call own_spef,$(1)): $(CHECKS)/$(1)/parasitics/inputs.sha
	@echo "parasitics $(1) $($(1)_STAGE)"
	LEVEL=$(1) DEF=$($(1)_DIR)/$(1).def LEFS="$($(1)_LEFS)" LIBS="$($(1)_RC_LIBS)" \
	RC_SCRIPT=$(PLATFORM)/setRC.tcl RCX_RULES=$(PLATFORM)/rcx_patterns.rules SPEF=$$@ \
	$(PIN_CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/parasitics.tcl \
	  > $(CHECKS)/$(1)/parasitics/run.log 2>&1 || { tail -20 $(CHECKS)/$(1)/parasitics/run.log; exit 1; }
	@grep "^parasitics:" $(CHECKS)/$(1)/parasitics/run.log
endef

$(foreach level,roc_partition roc_top,$(eval $(call parasitics_rule,$(level))))

# ===============================================================
# Timing sessions
# ===============================================================
# $(call timing_session,LEVEL,MODE,CORNER,BLOCKS)
define timing_session
$(1)_SESSIONS += $(CHECKS)/$(1)/timing/$(2).$(3)

$$(eval $$(call input_stamp,$(CHECKS)/$(1)/timing/$(2).$(3)/inputs.sha,$($(1)_NETLISTS) $(call check_spef,$(1),$(3)) $(if $(4),$(call check_spef,roc_partition,$(3))) constraints/$(1).$(2).sdc $(CORNER_LIBS_$(3)) scripts/timing_session.tcl $($(1)_SPARES_USED),$(call tree_built,$(1)) $($(1)_SPARES_USED),$(filter $(CHECKS)/%,$(call check_spef,$(1),$(3)) $(if $(4),$(call check_spef,roc_partition,$(3))))))

$(CHECKS)/$(1)/timing/$(2).$(3)/summary.tsv: $(CHECKS)/$(1)/timing/$(2).$(3)/inputs.sha $(call check_spef,$(1),$(3)) $(if $(4),$(call check_spef,roc_partition,$(3)))
	@echo "timing $(1) $(2) $(3)"
	@rm -f $$@
	LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(CORNER_LIBS_$(3))" NETLISTS="$($(1)_NETLISTS)" \
	SPEF=$(call check_spef,$(1),$(3)) BLOCK_SPEF="$(if $(4),$(call check_spef,roc_partition,$(3)))" \
	BLOCKS="$(4)" SDC=constraints/$(1).$(2).sdc TREE_BUILT=$(call tree_built,$(1)) \
	SPARES_USED="$($(1)_SPARES_USED)" OUT=$(CHECKS)/$(1)/timing/$(2).$(3) \
	$(PIN_CPUS) sta -no_init -no_splash -exit scripts/timing_session.tcl \
	  > $(CHECKS)/$(1)/timing/$(2).$(3)/session.log 2>&1 \
	  || { tail -20 $(CHECKS)/$(1)/timing/$(2).$(3)/session.log; exit 1; }
endef

roc_partition_SESSIONS :=
roc_top_SESSIONS       :=
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
  $(eval $(call timing_session,roc_partition,$(mode),$(corner),)) \
  $(eval $(call timing_session,roc_top,$(mode),$(corner),$(PARTITIONS)))))

# The top is timed flat: each partition's own netlist and parasitics
# stand under its instance, so its internal latency is its layout's.
PARTITION_SUMMARIES := $(addsuffix /summary.tsv,$(roc_partition_SESSIONS))
TOP_SUMMARIES       := $(addsuffix /summary.tsv,$(roc_top_SESSIONS))

# ===============================================================
# Clock tree and timing checks
# ===============================================================
check-insertion: $(TOP_SUMMARIES)
	scripts/timing_results.py insertion $(roc_top_SESSIONS)

check-skew: $(PARTITION_SUMMARIES) $(TOP_SUMMARIES)
	scripts/timing_results.py skew $(roc_partition_SESSIONS) $(roc_top_SESSIONS)

check-flat-timing: $(TOP_SUMMARIES)
	scripts/timing_results.py flat $(roc_top_SESSIONS)

check-path-report: $(TOP_SUMMARIES)
	scripts/timing_results.py paths --table $(CHECKS)/path_report.tsv $(roc_top_SESSIONS)

# Make-up of the tightest classes' worst paths, from the path report
# as it stands: setup at the slow corner, hold of the same ends at the
# fast one.
PATH_DETAIL      := $(CHECKS)/path_detail
PATH_DETAIL_MODE ?= func160
PATH_REPORT      ?= $(CHECKS)/path_report.tsv

path-detail-classes:
	@mkdir -p $(PATH_DETAIL)
	python3 scripts/path_classes.py --modes $(PATH_DETAIL_MODE) --out $(PATH_DETAIL)/$(PATH_DETAIL_MODE).classes.tsv \
	  $(PATH_REPORT) > $(PATH_DETAIL)/$(PATH_DETAIL_MODE).classes.txt

define path_detail
path-detail-$(1): path-detail-classes
	@echo "path detail $(PATH_DETAIL_MODE) $(1)"
	LEVEL=roc_top MODE=$(PATH_DETAIL_MODE) CORNER=$(1) LIBS="$(CORNER_LIBS_$(1))" NETLISTS="$(roc_top_NETLISTS)" \
	SPEF=$(call check_spef,roc_top,$(1)) BLOCK_SPEF=$(call check_spef,roc_partition,$(1)) BLOCKS="$(PARTITIONS)" \
	SDC=constraints/roc_top.$(PATH_DETAIL_MODE).sdc TREE_BUILT=$(call tree_built,roc_top) \
	DEF=$(roc_top_DIR)/roc_top.def BLOCK_DEF=$(roc_partition_DIR)/roc_partition.def LEFS="$(STD_LEF) $(MACRO_LEFS)" \
	PATH_REPORT=$(PATH_REPORT) CLASSES=$(PATH_DETAIL)/$(PATH_DETAIL_MODE).classes.tsv \
	OUT=$(PATH_DETAIL)/$(PATH_DETAIL_MODE).$(1).txt \
	$(PIN_CPUS) sta -no_init -no_splash -exit scripts/path_detail.tcl \
	  > $(PATH_DETAIL)/$(PATH_DETAIL_MODE).$(1).log 2>&1 \
	  || { rm -f $(PATH_DETAIL)/$(PATH_DETAIL_MODE).$(1).txt; tail -5 $(PATH_DETAIL)/$(PATH_DETAIL_MODE).$(1).log; exit 1; }
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call path_detail,$(corner))))

path-detail: $(addprefix path-detail-,$(CHECK_CORNERS))

# The partition's reset distribution from rst_n, judged against the
# reset window of the mode.
RESET_NETWORK      := $(CHECKS)/reset_network
RESET_NETWORK_MODE ?= func160

define reset_network
reset-network-$(1):
	@mkdir -p $(RESET_NETWORK)
	@echo "reset network $(RESET_NETWORK_MODE) $(1)"
	LEVEL=roc_partition MODE=$(RESET_NETWORK_MODE) CORNER=$(1) LIBS="$(CORNER_LIBS_$(1))" \
	NETLISTS="$(roc_partition_NETLISTS)" SPEF=$(call check_spef,roc_partition,$(1)) \
	SDC=constraints/roc_partition.$(RESET_NETWORK_MODE).sdc TREE_BUILT=$(call tree_built,roc_partition) \
	OUT=$(RESET_NETWORK)/$(1).txt \
	$(PIN_CPUS) sta -no_init -no_splash -exit scripts/reset_network.tcl > $(RESET_NETWORK)/$(1).log 2>&1 \
	  || { tail -5 $(RESET_NETWORK)/$(1).log; exit 1; }
	@tail -1 $(RESET_NETWORK)/$(1).txt
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call reset_network,$(corner))))

reset-network: $(addprefix reset-network-,$(CHECK_CORNERS))

# ===============================================================
# Floorplan checks
# ===============================================================
check-utilization:
	scripts/check_layout_targets.py utilization --def $(roc_partition_DIR)/roc_partition.def --lef $(STD_LEF) $(MACRO_LEFS)

check-channels:
	scripts/check_layout_targets.py channels --def $(roc_top_DIR)/roc_top.def --lef $(TOP_ABSTRACT)/roc_partition.lef

check-outline:
	scripts/check_layout_targets.py outline --def $(roc_top_DIR)/roc_top.def --lef $(TOP_ABSTRACT)/roc_partition.lef

# The feed points in the top's sign-off settings follow its straps;
# power-sources rewrites them from the routed DEF.
check-power-sources:
	scripts/power_sources.py --def $(roc_top_DIR)/roc_top.def --config signoff/roc_top.block.toml

power-sources:
	scripts/power_sources.py --def $(roc_top_DIR)/roc_top.def --config signoff/roc_top.block.toml --write

check-tm2-spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP_GDS)

# ===============================================================
# Spare cells
# ===============================================================
# Each level is checked placed, before the clock tree, and final, both
# against the places that the floorplan gave its spare cells. A changed
# top keeps release 2.0's placement, so only its final DEF is checked,
# against release 2.0's floorplan.
SPARE_LEVELS := $(if $(filter roc_top,$(TOP_LEVEL)),roc_partition roc_top,$(TOP_LEVEL))
SPARE_MAP_RUN ?= run 025
SPARE_LEFS_roc_partition = $(STD_LEF) $(MACRO_LEFS)
SPARE_LEFS_roc_top       = $(STD_LEF) $(MACRO_LEFS) $(TOP_ABSTRACT)/roc_partition.lef
SPARE_USED_roc_partition =
SPARE_USED_roc_top       = $(if $(SPARES_USED),--used $(SPARES_USED))

check-spares-roc_partition check-spares-roc_top: check-spares-%:
	@failed=""; \
	scripts/check_spares.py $(BUILD)/$*/place/$*.def --before-tree \
	  --floorplan $(BUILD)/$*/floorplan/$*.def --lef $(SPARE_LEFS_$*) || failed="$$failed place"; \
	scripts/check_spares.py $(BUILD)/$*/eco/$*.def $(SPARE_USED_$*) \
	  --floorplan $(BUILD)/$*/floorplan/$*.def --lef $(SPARE_LEFS_$*) || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "check-spares-$* failed:$$failed"; exit 1; fi

ifneq ($(TOP_LEVEL),roc_top)
check-spares-$(TOP_LEVEL):
	scripts/check_spares.py $(roc_top_DIR)/roc_top.def $(SPARE_USED_roc_top) \
	  --floorplan $(BUILD)/roc_top/floorplan/roc_top.def --lef $(SPARE_LEFS_roc_top)
endif

check-spares:
	@failed=""; \
	for level in $(SPARE_LEVELS); do \
	  $(MAKE) --no-print-directory check-spares-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares failed:$$failed"; exit 1; fi

# The spare-cell map of the integration notes, from the final DEFs
spare-map:
	scripts/spare_map.py --partition $(BUILD)/roc_partition/eco/roc_partition.def \
	  --top $(BUILD)/roc_top/eco/roc_top.def --lef $(STD_LEF) --lef $(TOP_ABSTRACT)/roc_partition.lef \
	  --run "$(SPARE_MAP_RUN)" --out doc/spare_map.rst

# The registers that a metal-only change cannot join at 160 MHz, from
# the final func160 slacks at the slow corner; check-spare-reach fails
# when the committed list is not that of this build.
SPARE_REACH_RUN ?= run 025
SPARE_REACH_SESSIONS = $(CHECKS)/roc_partition/timing/func160.slow/summary.tsv \
                       $(CHECKS)/roc_top/timing/func160.slow/summary.tsv
SPARE_REACH_INPUTS = --checks $(CHECKS) --partition $(roc_partition_DIR)/roc_partition.def \
                     --top $(roc_top_DIR)/roc_top.def --run "$(SPARE_REACH_RUN)" \
                     $(addprefix --lef ,$(STD_LEF) $(MACRO_LEFS) $(TOP_ABSTRACT)/roc_partition.lef)

spare-reach: $(SPARE_REACH_SESSIONS)
	scripts/spare_reach.py $(SPARE_REACH_INPUTS) --out doc/spare_reach.rst

check-spare-reach: $(SPARE_REACH_SESSIONS)
	scripts/spare_reach.py $(SPARE_REACH_INPUTS) --compare doc/spare_reach.rst

# The list of release 1.0's critical registers is made once from the
# flat timing sessions of a build of release 1.0 (RELEASE_1_0_CHECKS,
# that build's checks folder) and committed.
spare-critical-registers:
	@test -n "$(RELEASE_1_0_CHECKS)" || { echo "spare-critical-registers: set RELEASE_1_0_CHECKS" >&2; exit 1; }
	scripts/critical_registers.py --checks $(RELEASE_1_0_CHECKS) --out flow/spare_critical_registers.txt

# ===============================================================
# Scan shift
# ===============================================================
# $(call scan_check,LEVEL,CHAINS,TOP_FLAG)
define scan_check
check-scan-shift-$(1):
	scripts/scan_chains.py --top $(1) $(addprefix --netlist ,$($(1)_NETLISTS)) --chains $(2) --out $(CHECKS)/$(1)/scan \
	  $(if $($(1)_SPARES_USED),--used $($(1)_SPARES_USED))
	$$(call scan_sim_run,$($(1)_NETLISTS),$(3),$(CHECKS)/$(1)/scan/plusargs.f,$(CHECKS)/$(1)/scan)
.PHONY: check-scan-shift-$(1)
endef

$(eval $(call scan_check,roc_partition,4,0))
$(eval $(call scan_check,roc_top,16,1))

check-scan-shift:
	@failed=""; \
	for level in roc_partition roc_top; do \
	  $(MAKE) --no-print-directory check-scan-shift-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-scan-shift failed:$$failed"; exit 1; fi

# ===============================================================
# Sign-off
# ===============================================================
# Every level is built to GDS first; the command then runs once a
# level, each in a folder of its own, and the project's checks after
# it. Every step runs, and those that failed end the log.
PROJECT_CHECKS := check-insertion check-skew check-flat-timing check-path-report path-detail reset-network check-utilization \
                  check-channels check-outline check-power-sources check-tm2-spacing \
                  check-scan-shift check-antenna sim-xcheck prove-mutants prove-survivors \
                  check-handshake check-spares check-spare-reach bench-grades signoff-bench160 \
                  check-power-points check-macro-energy-input power-breakdown check-power-breakdown-fault

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that
# moves the figures.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) gds-roc_partition gds-roc_top
	@failed=""; \
	for level in roc_partition roc_top; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(CHECKS_SIGNOFF)/$$level -j $(THREADS) || failed="$$failed signoff:$$level"; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

# The block carries no fill, so the kit's density rules fail on it by
# design; the densities are read for the chip's fill, and only a run
# that prints no table fails.
density:
	@mkdir -p $(CHECKS)/density
	$(PIN_CPUS) $(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $(TOP_GDS)) \
	  --topcell=roc_top --density_only --density_thr=$(THREADS) --run_dir=$(abspath $(CHECKS)/density/run) \
	  > $(CHECKS)/density/run.log 2>&1 || true
	@grep -o "[A-Za-z0-9]* *Density % = .*" $(CHECKS)/density/run.log | tee $(CHECKS)/density/densities.txt | grep -q . \
	  || { echo "density: no density table in $(CHECKS)/density/run.log"; exit 1; }
	@cat $(CHECKS)/density/densities.txt

# Lost-reset mutants proved equal to the RTL under a legal reset, each
# also shown to differ under the raw reset.
prove-mutants:
	python3 tb/proofs/prove_mutants.py --out $(CHECKS)/proofs

# Surviving top mutants 104 and 30 proved unable to change the lanes
# or the rows-waiting count.
prove-survivors:
	python3 tb/proofs/prove_survivors.py --rtl rtl --out $(CHECKS)/survivors

# Pedestal handshake at the partitions' ports: the top bench with a
# checker bound to every roc_partition (the top mutant that cuts ped_req
# to one cycle, control draw 96 at release 4.0.1, which sign-off's
# bench cannot reach); at least one handshake must have been seen.
HANDSHAKE      := $(BUILD)/tb/handshake
HANDSHAKE_RUNS := workload rows config swap ring_reset core_reset both_resets ring_loop idle_word burst_tail tail_reset \
                  partition_workload partition_stall partition_reset

check-handshake:
	rm -rf $(HANDSHAKE)
	$(MAKE) --no-print-directory sim-bench SIM_BUILD=$(HANDSHAKE) \
	  BENCH_EXTRA=tb/roc_handshake_bind.sv BENCH_TESTS="$(HANDSHAKE_RUNS)" \
	  || { grep -h -m 2 "^BENCH ERROR" $(HANDSHAKE)/bench/*.log; echo "check-handshake: FAIL"; exit 1; }
	@seen=$$(sed -n 's/^BENCH: \([0-9]*\) pedestal handshakes checked.*/\1/p' $(HANDSHAKE)/bench/*.log \
	  | awk '{ total += $$1 } END { print total + 0 }'); \
	echo "check-handshake: $$seen pedestal handshakes checked at the partition ports"; \
	[ "$$seen" -gt 0 ] || { echo "check-handshake: FAIL, no handshake seen"; exit 1; }

# Clock-gate enable check on a copy of the sources whose framer number
# gate takes its enable from a register without reset: the check must
# fail and name that gate.
XGATES_FAULT      := $(BUILD)/tb/xcheck_gates_fault
XGATES_FAULT_GATE := roc_xcheck_tb.dut.u_framer_control.u_number_gate

check-xcheck-gates-fault:
	rm -rf $(XGATES_FAULT)
	mkdir -p $(XGATES_FAULT)/src
	cp -r rtl tb model $(XGATES_FAULT)/src/
	patch -s -p1 -d $(XGATES_FAULT)/src < tests/faults/gate_enable_no_reset.patch
	@if $(MAKE) --no-print-directory sim-xcheck-gates SIM_ROOT=$(XGATES_FAULT)/src SIM_BUILD=$(XGATES_FAULT)/sim \
	     > $(XGATES_FAULT)/make.log 2>&1; then \
	  echo "check-xcheck-gates-fault: FAIL, the planted enable passed"; exit 1; \
	fi
	@grep -E "GATE (CHECK|UNKNOWN)|^BENCH (PASS|FAIL)$$|^sim-xcheck-gates" $(XGATES_FAULT)/make.log
	@grep -q "GATE UNKNOWN: $(XGATES_FAULT_GATE) enable x" $(XGATES_FAULT)/make.log \
	  || { echo "check-xcheck-gates-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-xcheck-gates-fault: passed"

.PHONY: check-xcheck-gates-fault

POWER160_PERIOD := 6.25

# Sign-off's own bench at the 160 MHz grade: each level's design file
# copied with the grade's clk_core period (the divided clocks follow),
# and only the design and bench checks run on it.
BENCH160_OUT := $(CHECKS_SIGNOFF)/bench160

signoff-bench160:
	@mkdir -p $(BENCH160_OUT)
	python3 scripts/design_grade.py --design design.json --period $(POWER160_PERIOD) --out $(BENCH160_OUT)/roc_top.json
	python3 scripts/design_grade.py --design designs/roc_partition.json --period $(POWER160_PERIOD) \
	  --out $(BENCH160_OUT)/roc_partition.json
	@failed=""; \
	for level in roc_partition roc_top; do \
	  signoff run signoff/$$level.toml -D design_file=$(BENCH160_OUT)/$$level.json --only design,bench \
	    --out $(BENCH160_OUT)/$$level -j $(THREADS) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-bench160 failed:$$failed"; exit 1; fi; \
	echo "signoff-bench160 passed"

# A release that changes no layout (3.0.1, 3.0.2) must give views equal
# to its base's (runs/views_3_0.tsv, from run 018's views) but for the
# times of writing in the GDS and the parasitics. Release 4.0 is a base
# revision with new layouts, so its release leaves this check out.
VIEWS_REFERENCE ?= runs/views_3_0.tsv

check-views-release:
	python3 scripts/views_compare.py --views $(VIEWS) --against $(VIEWS_REFERENCE)

# A release judges the same layouts with the release bars, after the
# views, which the view check's fault reads, runs the power points and
# simulates the final netlists with delays.
release:
	$(MAKE) views
	@failed=""; \
	for level in roc_partition roc_top; do \
	  signoff run signoff/$$level.toml --release --out $(CHECKS_SIGNOFF)/$$level -j $(THREADS) || failed="$$failed release:$$level"; \
	done; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	$(MAKE) --no-print-directory power-points || failed="$$failed power-points"; \
	$(MAKE) --no-print-directory gatesim || failed="$$failed gatesim"; \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi; \
	echo "release passed"

.PHONY: check-insertion check-skew check-flat-timing check-path-report path-detail path-detail-classes \
        $(addprefix path-detail-,$(CHECK_CORNERS)) reset-network $(addprefix reset-network-,$(CHECK_CORNERS)) \
        check-utilization check-channels check-outline check-power-sources power-sources check-tm2-spacing check-scan-shift signoff release prove-mutants prove-survivors check-handshake density signoff-bench160 check-views-release \
        check-spares $(addprefix check-spares-,$(SPARE_LEVELS)) spare-critical-registers spare-map spare-reach check-spare-reach
