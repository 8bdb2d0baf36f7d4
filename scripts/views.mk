# ---------------------------------------------------------------
# views.mk : hand-off views of both levels and their check
# ---------------------------------------------------------------
# The views are read from what the flow and sign-off left: nothing
# upstream is remade here, and a missing input fails.
# Another TOP_LEVEL gets its views in a folder of their own, from its
# layout and sign-off run.
VIEWS         := $(BUILD)/views$(if $(filter-out roc_top,$(TOP_LEVEL)),/$(TOP_LEVEL))
VIEWS_WORK    := $(VIEWS)/work
VIEWS_STAGE   ?= eco
VIEWS_LEVELS  := roc_partition roc_top
VIEWS_MODES   := func func160 shift
VIEWS_CORNERS := slow typ fast

# sign-off's corner names, and the kit's views of each corner
VIEWS_CORNER_slow := slow_1p08V_125C
VIEWS_CORNER_typ  := typ_1p20V_25C
VIEWS_CORNER_fast := fast_1p32V_m40C
VIEWS_SRAM_slow   := slow_1p08V_125C
VIEWS_SRAM_typ    := typ_1p20V_25C
VIEWS_SRAM_fast   := fast_1p32V_m55C
views_kit_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(VIEWS_CORNER_$(1)).lib \
                 $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_$(VIEWS_SRAM_$(1)).lib)

# The top is timed with the partition's own view of the same mode and
# corner, as a chip would see it.
views_libs = $(call views_kit_libs,$(3)) $(if $(filter roc_top,$(1)),$(VIEWS)/roc_partition.$(2).$(3).lib)

views_dir   = $(BUILD)/$(if $(filter roc_top,$(1)),$(TOP_LEVEL),$(1))
views_db    = $(call views_dir,$(1))/$(VIEWS_STAGE)/$(1).odb
views_def   = $(call views_dir,$(1))/$(VIEWS_STAGE)/$(1).def
views_stage_netlist = $(call views_dir,$(1))/$(VIEWS_STAGE)/$(1).v
views_spef  = $(CHECKS_SIGNOFF)/$($(1)_RUN)/parasitics/$(VIEWS_CORNER_$(2)).spef
views_sdc   = constraints/$(1).$(2).sdc

# Only the top has forwarded clocks, all from clk_core.
VIEWS_FORWARD_FROM := clk_core

# ===============================================================
# Timing views, one session a level, mode and corner
# ===============================================================
# $(call views_session,LEVEL,MODE,CORNER)
define views_session
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_MODE := $(2)
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_CORNER := $(3)
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_LIBS := $(abspath $(call views_libs,$(1),$(2),$(3)))
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_DB := $(abspath $(call views_db,$(1)))
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_SPEF := $(abspath $(call views_spef,$(1),$(3)))
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_SDC := $(abspath $(call views_sdc,$(1),$(2)))
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_FORWARD_FROM := $(VIEWS_FORWARD_FROM)
$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: export VIEWS_PHYSICAL := $(if $(filter func.slow,$(2).$(3)),1,0)

$$(eval $$(call input_stamp,$(VIEWS_WORK)/$(1)/$(2).$(3)/inputs.sha,$(call views_db,$(1)) $(call views_spef,$(1),$(3)) $(call views_sdc,$(1),$(2)) $(call views_kit_libs,$(3)) flow/views.tcl,$(VIEWS_STAGE) $(LAYOUT_SETTINGS),$(filter $(VIEWS)/%,$(call views_libs,$(1),$(2),$(3)))))

$(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib: $(VIEWS_WORK)/$(1)/$(2).$(3)/inputs.sha $(filter $(VIEWS)/%,$(call views_libs,$(1),$(2),$(3)))
	$$(call layout_run,$(1),flow/views.tcl,$(VIEWS_WORK)/$(1)/$(2).$(3))

$(VIEWS_WORK)/$(1)/$(2).$(3)/forwarded.tsv $(VIEWS_WORK)/$(1)/$(2).$(3)/resets.tsv: $(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib ;

$(VIEWS)/$(1).$(2).$(3).lib: $(VIEWS_WORK)/$(1)/$(2).$(3)/$(1).lib scripts/views_liberty.py
	python3 scripts/views_liberty.py --model $$< --forwarded $(VIEWS_WORK)/$(1)/$(2).$(3)/forwarded.tsv \
	  --resets $(VIEWS_WORK)/$(1)/$(2).$(3)/resets.tsv --out $$@

VIEWS_FILES += $(VIEWS)/$(1).$(2).$(3).lib
endef

# ===============================================================
# Layout views and netlists, from the slow functional session
# ===============================================================
# $(call views_layout,LEVEL,CELL_LEFS)
define views_layout
$(VIEWS_WORK)/$(1)/func.slow/$(1).lef $(VIEWS_WORK)/$(1)/func.slow/$(1).v $(VIEWS_WORK)/$(1)/func.slow/$(1).routed.v: \
  $(VIEWS_WORK)/$(1)/func.slow/$(1).lib ;

$$(eval $$(call input_stamp,$(VIEWS_WORK)/$(1)/antenna.sha,$(call views_def,$(1)) $(2),$(VIEWS_STAGE),$(filter $(VIEWS)/%,$(2))))

$(VIEWS)/$(1).lef: $(VIEWS_WORK)/$(1)/func.slow/$(1).lef $(VIEWS_WORK)/$(1)/antenna.sha scripts/views_antenna.py $(filter $(VIEWS)/%,$(2))
	python3 scripts/views_antenna.py --def $(call views_def,$(1)) $(addprefix --cell-lef ,$(2)) \
	  --abstract $$< --out $$@ --table $(VIEWS_WORK)/$(1)/antenna.tsv

$(VIEWS)/$(1).v: $(VIEWS_WORK)/$(1)/func.slow/$(1).v
	cp $$< $$@

$(VIEWS)/$(1).routed.v: $(VIEWS_WORK)/$(1)/func.slow/$(1).routed.v
	cp $$< $$@

$$(eval $$(call input_stamp,$(VIEWS_WORK)/$(1)/gds.sha,$(call views_dir,$(1))/gds/$(1).gds,))

$(VIEWS)/$(1).gds: $(VIEWS_WORK)/$(1)/gds.sha
	cp $(call views_dir,$(1))/gds/$(1).gds $$@

VIEWS_FILES += $(VIEWS)/$(1).lef $(VIEWS)/$(1).v $(VIEWS)/$(1).routed.v $(VIEWS)/$(1).gds
endef

# ===============================================================
# Parasitics, sign-off's own
# ===============================================================
# $(call views_parasitics,LEVEL,CORNER)
define views_parasitics
$$(eval $$(call input_stamp,$(VIEWS_WORK)/$(1)/spef.$(2).sha,$(call views_spef,$(1),$(2)),))

$(VIEWS)/$(1).$(2).spef: $(VIEWS_WORK)/$(1)/spef.$(2).sha
	cp $(call views_spef,$(1),$(2)) $$@

VIEWS_FILES += $(VIEWS)/$(1).$(2).spef
endef

# ===============================================================
# Constraints
# ===============================================================
# The top's budgets count from a measured clock arrival, so it gets
# an SDC a mode and corner; the partition's need none and get one a
# mode, from the slow session's inputs.
# $(call views_constraints,LEVEL,MODE,CORNER,NAME)
define views_constraints
$$(eval $$(call input_stamp,$(VIEWS_WORK)/$(1)/sdc.$(4).sha,$(call views_stage_netlist,$(1)) $(call views_spef,$(1),$(3)) $(call views_sdc,$(1),$(2)) $(call views_kit_libs,$(3)) scripts/views_sdc.tcl,,$(filter $(VIEWS)/%,$(call views_libs,$(1),$(2),$(3)))))

$(VIEWS)/$(1).$(4).sdc: $(VIEWS_WORK)/$(1)/sdc.$(4).sha $(filter $(VIEWS)/%,$(call views_libs,$(1),$(2),$(3)))
	@mkdir -p $(VIEWS_WORK)/$(1)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call views_libs,$(1),$(2),$(3))" \
	NETLIST=$(call views_stage_netlist,$(1)) SPEF=$(call views_spef,$(1),$(3)) SDC=$(call views_sdc,$(1),$(2)) OUT=$$@ \
	$(PIN_CPUS) sta -no_init -no_splash -exit scripts/views_sdc.tcl > $(VIEWS_WORK)/$(1)/sdc.$(4).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/sdc.$(4).log; rm -f $$@; exit 1; }
	@grep "^views_sdc:" $(VIEWS_WORK)/$(1)/sdc.$(4).log

VIEWS_FILES += $(VIEWS)/$(1).$(4).sdc
endef

# ---------------------------------------------------------------
# Chip constraints around the top's view, one a mode
# ---------------------------------------------------------------
# $(call views_chip_constraints,MODE)
define views_chip_constraints
$$(eval $$(call input_stamp,$(VIEWS_WORK)/roc_top/chip.$(1).sha,$(call views_stage_netlist,roc_top) $(call views_spef,roc_top,slow) $(call views_sdc,roc_top,$(1)) $(call views_kit_libs,slow) scripts/views_chip_sdc.tcl,,$(VIEWS)/roc_partition.$(1).slow.lib))

$(VIEWS)/roc_top.$(1).chip.sdc: $(VIEWS_WORK)/roc_top/chip.$(1).sha $(VIEWS)/roc_partition.$(1).slow.lib
	@mkdir -p $(VIEWS_WORK)/roc_top
	LEVEL=roc_top MODE=$(1) SOURCE=$(VIEWS_FORWARD_FROM) LIBS="$(call views_libs,roc_top,$(1),slow)" \
	NETLIST=$(call views_stage_netlist,roc_top) SPEF=$(call views_spef,roc_top,slow) SDC=$(call views_sdc,roc_top,$(1)) OUT=$$@ \
	$(PIN_CPUS) sta -no_init -no_splash -exit scripts/views_chip_sdc.tcl > $(VIEWS_WORK)/roc_top/chip.$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/roc_top/chip.$(1).log; rm -f $$@; exit 1; }
	@grep "^views_chip_sdc:" $(VIEWS_WORK)/roc_top/chip.$(1).log || { rm -f $$@; exit 1; }

VIEWS_FILES += $(VIEWS)/roc_top.$(1).chip.sdc
endef

# Another top level takes the partition's views of this revision as
# they are, from their own folder, which is made first.
VIEWS_BASE    := $(if $(filter-out roc_top,$(TOP_LEVEL)),$(BUILD)/views)
VIEWS_BUILT   := $(if $(VIEWS_BASE),roc_top,$(VIEWS_LEVELS))
VIEWS_COPIED  := $(if $(VIEWS_BASE),$(addprefix $(VIEWS)/roc_partition., \
                   $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode).$(corner).lib) $(mode).sdc) \
                   lef v routed.v gds $(addsuffix .spef,$(VIEWS_CORNERS))))

VIEWS_FILES := $(VIEWS_COPIED)
$(foreach level,$(VIEWS_BUILT),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call views_session,$(level),$(mode),$(corner))))))
$(if $(VIEWS_BASE),,$(eval $(call views_layout,roc_partition,$(STD_LEF) $(MACRO_LEFS))))
$(eval $(call views_layout,roc_top,$(STD_LEF) $(VIEWS)/roc_partition.lef))
$(foreach level,$(VIEWS_BUILT),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_parasitics,$(level),$(corner)))))
$(if $(VIEWS_BASE),,$(foreach mode,$(VIEWS_MODES),$(eval $(call views_constraints,roc_partition,$(mode),slow,$(mode)))))

$(VIEWS_COPIED): $(VIEWS)/%: $(VIEWS_BASE)/%
	@mkdir -p $(@D)
	cp $< $@
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call views_constraints,roc_top,$(mode),$(corner),$(mode).$(corner)))))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_chip_constraints,$(mode))))

# ---------------------------------------------------------------
# Path report
# ---------------------------------------------------------------
# The report of the last make check-path-report, as it stands.
$(eval $(call input_stamp,$(VIEWS_WORK)/path_report.sha,$(CHECKS)/path_report.tsv,))

$(VIEWS)/path_report.tsv: $(VIEWS_WORK)/path_report.sha
	cp $(CHECKS)/path_report.tsv $@

VIEWS_FILES += $(VIEWS)/path_report.tsv

# ===============================================================
# Manifest
# ===============================================================
$(VIEWS)/MANIFEST.tsv: $(VIEWS_FILES) scripts/views_manifest.py FORCE
	python3 scripts/views_manifest.py --folder $(VIEWS) --stage $(VIEWS_STAGE) \
	  --spef-from $(CHECKS_SIGNOFF) --top-run $(roc_top_RUN) --out $@ $(VIEWS_FILES)

views: $(VIEWS)/MANIFEST.tsv
.PHONY: views

# ===============================================================
# View check
# ===============================================================
# The top is timed by its own views in a wrapper, as a chip would
# place it, and flat by its layout with the partitions' own netlists
# and parasitics, per port group, mode and corner.
CHECK_VIEWS_CORNERS ?= slow typ fast
CHECK_VIEWS_OUT     := $(CHECKS)/views
# CHECK_VIEWS_BUILD = 0 judges the views folder as it stands, with the
# parasitics copied into it, and remakes nothing.
CHECK_VIEWS_BUILD   ?= 1
CHECK_VIEWS_INPUTS  := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(CHECK_VIEWS_CORNERS), \
                         $(VIEWS)/roc_top.$(mode).$(corner).lib $(VIEWS)/roc_top.$(mode).$(corner).sdc \
                         $(VIEWS)/roc_partition.$(mode).$(corner).lib) $(VIEWS)/roc_top.$(mode).chip.sdc) \
                       $(foreach corner,$(CHECK_VIEWS_CORNERS),$(VIEWS)/roc_top.$(corner).spef $(VIEWS)/roc_partition.$(corner).spef)

check-views: $(if $(filter 1,$(CHECK_VIEWS_BUILD)),$(CHECK_VIEWS_INPUTS)) scripts/check_views.tcl scripts/check_views.py
	python3 scripts/check_views.py --views $(VIEWS) --out $(CHECK_VIEWS_OUT) --modes $(VIEWS_MODES) \
	  --corners $(CHECK_VIEWS_CORNERS) --netlist $(call views_stage_netlist,roc_top) \
	  --spef '$(VIEWS)/roc_top.{corner}.spef' --block-netlist $(call views_stage_netlist,roc_partition) \
	  --block-spef '$(VIEWS)/roc_partition.{corner}.spef' --blocks $(PARTITIONS) $(foreach corner,$(CHECK_VIEWS_CORNERS), \
	  --libs $(corner)="$(call views_kit_libs,$(corner))" --corner-name $(corner)=$(VIEWS_CORNER_$(corner))) \
	  --tolerance 0.020 $(if $(CPUS),--cpus $(CPUS))
.PHONY: check-views
