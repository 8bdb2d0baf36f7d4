# ---------------------------------------------------------------
# Makefile : build, check and lay out Bidasoa-ROC
# ---------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 4

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
RTL_LIB       := $(sort $(wildcard rtl/lib/*.sv))
RTL_PARTITION := $(RTL_LIB) $(sort $(wildcard rtl/partition/*.sv))
RTL_TOP       := $(RTL_PARTITION) $(sort $(wildcard rtl/top/*.sv))
FLOW_LIB      := $(sort $(wildcard flow/lib/*.tcl))

BLOCKS :=

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS    := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

STD_LIB_SLOW    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_FAST    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
# Layout views come from the platform where it has them, as sign-off
# reads them: its via rules are named otherwise than the kit's.
TECH_LEF        := $(PLATFORM)/lef/sg13g2_tech.lef
STD_LEF         := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS      := $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lef/$(m).lef) $(KIT)/sg13g2_sram/lef/$(m).lef))
RC_FILES        := $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules
KIT_FILES       := $(STD_LIB_SLOW) $(STD_LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) \
                   $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) $(RC_FILES)

# every tool run gets THREADS threads, and CPUS (a taskset list) if given
CPUS     ?=
PIN_CPUS  = $(if $(CPUS),taskset -c $(CPUS))
LAYOUT_ENV = PDK_ROOT=$(PDK_ROOT) PLATFORM=$(PLATFORM)

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------
# $(call digest_rule,STAMP,FILES,SETTINGS)
# The stamp is rewritten only when the digest of its files and settings
# changes, so a stage that depends on it is redone on new content and
# never on a new date alone.
define digest_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; echo '$(subst ','\'',$(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp  $$@"; fi
endef

FORCE:
.PHONY: FORCE

# ---------------------------------------------------------------
# Tool fragments
# ---------------------------------------------------------------
# Each tools/*.mk defines the commands below, so that nothing outside
# tools/ names a tool:
#   synth_run   BLOCK,RTL,SDC,BLACKBOXES,OUTDIR    netlist OUTDIR/BLOCK.v
#   layout_run  BLOCK,SCRIPT,OUTDIR                database OUTDIR/BLOCK.odb and .def
#   equiv_run   BLOCK,RTL,NETLIST,OUTDIR,SCAN_OUT  proof log OUTDIR/run.log
#   SYNTH_SETTINGS LAYOUT_SETTINGS EQUIV_SETTINGS  folded into the stamps
include $(sort $(wildcard tools/*.mk))

# ---------------------------------------------------------------
# Stage templates
# ---------------------------------------------------------------
# $(call synth_block,BLOCK,RTL,SDC,BLACKBOXES)
#   target synth-BLOCK, netlist $(BUILD)/BLOCK/synth/BLOCK.v
define synth_block
BLOCKS += $(1)
$(1)_NETLIST := $(BUILD)/$(1)/synth/$(1).v

$$(eval $$(call digest_rule,$(BUILD)/$(1)/synth/inputs.sha,$(2) $(3) $(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(4)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synth_run,$(1),$(2),$(3),$(4),$(BUILD)/$(1)/synth)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef

# $(call layout_stage,BLOCK,STAGE,INPUTS)
#   target STAGE-BLOCK, runs flow/BLOCK/STAGE.tcl and saves
#   $(BUILD)/BLOCK/STAGE/BLOCK.odb and BLOCK.def; INPUTS are the files
#   the stage reads (the earlier stage's database among them)
define layout_stage
$(1)_$(2)_DB := $(BUILD)/$(1)/$(2)/$(1).odb

$$(eval $$(call digest_rule,$(BUILD)/$(1)/$(2)/inputs.sha,flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(3) $(FLOW_LIB) $(KIT_FILES) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) $($(1)_LAYOUT_ENV)))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call layout_run,$(1),flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2))

# the stage writes its DEF, netlist and SDC beside the database
$(BUILD)/$(1)/$(2)/$(1).def $(BUILD)/$(1)/$(2)/$(1).v $(BUILD)/$(1)/$(2)/$(1).sdc: $(BUILD)/$(1)/$(2)/$(1).odb ;

$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).odb
.PHONY: $(2)-$(1)
endef

# $(call equiv_check,BLOCK,NAME,NETLIST,RTL,SCAN_OUTPUTS)
#   target NAME-BLOCK, proves NETLIST equal to RTL in $(BUILD)/BLOCK/NAME
define equiv_check
$$(eval $$(call digest_rule,$(BUILD)/$(1)/$(2)/inputs.sha,$(3) $(4) $(BUILD)/$(1)/synth/$(1).v $(EQUIV_INPUTS) $(SYNTH_SCRIPT),$(EQUIV_SETTINGS) $(5) $($(1)_CLOCKS)))

$(BUILD)/$(1)/$(2)/proved: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call equiv_run,$(1),$(4),$(3),$(BUILD)/$(1)/$(2),$(5))
	@touch $$@

$(2)-$(1): $(BUILD)/$(1)/$(2)/proved
.PHONY: $(2)-$(1)
endef

# $(call pending_stage,BLOCK,STAGE)
#   a stage that is not written yet fails plainly
define pending_stage
$(2)-$(1):
	@echo "$(2)-$(1): stage not implemented yet" >&2; exit 1
.PHONY: $(2)-$(1)
endef

# ---------------------------------------------------------------
# Blocks
# ---------------------------------------------------------------
include $(sort $(wildcard flow/*/block.mk))
include scripts/checks.mk
include scripts/antenna.mk
include scripts/views.mk
include scripts/sdf.mk
include scripts/gatesim.mk
include scripts/macro_power.mk
include scripts/power.mk
include scripts/points.mk
include scripts/gating.mk

# ---------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------
# Each run empties its own folder, so every call gets one of its own.
SIGNOFF_OUT  := $(BUILD)/flow/signoff
# mutants since the bench passes, coverage since RTL freeze
SIGNOFF_ONLY := lock,design,bench,coverage,mutants

signoff-design-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_ONLY) --out $(SIGNOFF_OUT)/$*.design -j $(THREADS)

# The early database is EARLY_BLOCK, by default the synthesized netlist.
early_database = $(or $(EARLY_$(1)),$(BUILD)/$(1)/synth/$(1).v)

# The top's early run times the partitions by their views at every corner.
signoff-early-roc_top: abstract-roc_top

.SECONDEXPANSION:
signoff-early-%: $$(call early_database,$$*)
	signoff run signoff/$*.toml --early $(call early_database,$*) --out $(SIGNOFF_OUT)/$*.early -j $(THREADS)

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
# Every step runs, and the list of those that failed ends the log.
CI_STEPS := check-tools signoff-design-roc_top signoff-design-roc_partition signoff-bench160 bench-grades \
            check-macro-energy-input \
            place-roc_partition check-faults-roc_partition check-floorplan-roc_partition \
            equiv-roc_partition equiv-place-roc_partition \
            signoff-early-roc_partition synth-roc_top signoff-early-roc_top

ci:
	@failed=""; passed=0; count=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  count=$$((count + 1)); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$((count - passed)) failed"; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; exit 1; fi

help:
	@echo "blocks: $(BLOCKS)"
	@echo "stages: synth floorplan place clock route eco gds (as STAGE-BLOCK), abstract-roc_top"
	@echo "checks: equiv-BLOCK equiv-place-BLOCK check-floorplan-BLOCK signoff-design-BLOCK signoff-early-BLOCK ci"
	@echo "sdf: sdf sdf-fault sdf-period check-sdf-inputs sim-sdf-annotation sim-sdf"
	@echo "power: power-points power-summary power-points-breakdown power-breakdown macro-count power-point-files check-power-points"
	@echo "gating: gating-compare gating-check check-gating-fault"

clean:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS)) $(BUILD)/flow

.PHONY: ci help clean

# ---------------------------------------------------------------
# Pictures of the routed layouts, committed with the documents
# ---------------------------------------------------------------
# IMAGES_RELEASE names the pictures (release 3.0's are roc_top_3_0.png,
# roc_top_3_0_q0.png and roc_partition_3_0.png); release 2.0's (roc_top.png,
# roc_top_q0.png, roc_partition.png) were made at its commit.
IMAGES_RELEASE ?= 4_0_2

images: $(BUILD)/roc_top/gds/roc_top.gds $(BUILD)/roc_partition/gds/roc_partition.gds
	@mkdir -p $(BUILD)/images
	scripts/spare_map.py --partition $(BUILD)/roc_partition/eco/roc_partition.def \
	  --top $(BUILD)/roc_top/eco/roc_top.def --lef $(STD_LEF) --lef $(TOP_ABSTRACT)/roc_partition.lef \
	  --run "$(SPARE_MAP_RUN)" --out $(BUILD)/images/spare_map.rst --marks $(BUILD)/images/spares
	klayout -zz -r scripts/gds_image.py -rd gds=$(BUILD)/roc_top/gds/roc_top.gds \
	  -rd image=doc/images/roc_top_$(IMAGES_RELEASE).png -rd width=1600 -rd marks=$(BUILD)/images/spares.roc_top.tsv
	klayout -zz -r scripts/gds_image.py -rd gds=$(BUILD)/roc_top/gds/roc_top.gds \
	  -rd image=doc/images/roc_top_$(IMAGES_RELEASE)_q0.png -rd width=1600 -rd box=0,0,1600,700 \
	  -rd marks=$(BUILD)/images/spares.roc_top.tsv
	klayout -zz -r scripts/gds_image.py -rd gds=$(BUILD)/roc_partition/gds/roc_partition.gds \
	  -rd image=doc/images/roc_partition_$(IMAGES_RELEASE).png -rd width=1200 -rd marks=$(BUILD)/images/spares.roc_partition.tsv
.PHONY: images
