# ---------------------------------------------------------------
# block.mk : release 2.1, BURST tail as a metal-only change
# ---------------------------------------------------------------
# Release 2.0 stays buildable as it is. Its sources are copied into
# the build folder with the patches of eco/ applied, and its routed top
# after its own ECO stage is the start of this change.
BURST          := $(BUILD)/roc_top_burst
BURST_SRC      := $(BURST)/src
BURST_PATCHES  := $(wildcard eco/burst_tail_rtl.patch eco/burst_tail_model.patch eco/burst_tail_bench.patch)
BURST_SPARES   := eco/burst_tail_spares.txt
BURST_START    := $(BURST)/start/roc_top.odb
BURST_CHANGE   := $(BURST)/change/roc_top.odb
BURST_RTL      := $(addprefix $(BURST_SRC)/,$(RTL_TOP))
BURST_SOURCES  := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.v model/*.sv))
BURST_CORNERS  := slow fast

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
$(eval $(call digest_rule,$(BURST_SRC)/inputs.sha,$(BURST_SOURCES) $(BURST_PATCHES),))

$(BURST_SRC)/patched: $(BURST_SRC)/inputs.sha
	@echo "eco    sources of release 2.1"
	rm -rf $(BURST_SRC)/rtl $(BURST_SRC)/tb $(BURST_SRC)/model
	mkdir -p $(BURST_SRC)
	cp -r rtl tb model $(BURST_SRC)/
	for file in $(BURST_PATCHES); do patch -s -d $(BURST_SRC) -p1 --no-backup-if-mismatch < $$file; done
	@touch $@

$(BURST_RTL): $(BURST_SRC)/patched ;

burst-sources: $(BURST_SRC)/patched
.PHONY: burst-sources

# ---------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------
# The netlist that sign-off proves the changed layout equal to. The
# spare cells keep their names, so the new register and gates are the
# same cells here and in the layout.
$(eval $(call digest_rule,$(BURST)/synth/inputs.sha,$(BURST_RTL) $(TOP_SDC) $(SYNTH_INPUTS) $(TOP_ABSTRACT)/slow/roc_partition.lib,$(SYNTH_SETTINGS) roc_partition))

$(BURST)/synth/roc_top.v: $(BURST)/synth/inputs.sha
	$(call synth_run,roc_top,$(BURST_RTL),$(TOP_SDC),roc_partition,$(BURST)/synth)

synth-roc_top_burst: $(BURST)/synth/roc_top.v
.PHONY: synth-roc_top_burst

# ---------------------------------------------------------------
# Change
# ---------------------------------------------------------------
BURST_FLOW := flow/roc_top_burst/setup.tcl flow/roc_top/setup.tcl $(FLOW_LIB) $(KIT_FILES) \
              $(TOP_SDC) $(TOP_SHIFT_SDC) $(ABSTRACT_VIEWS) $(BURST_SPARES)
roc_top_burst_LAYOUT_ENV = $(roc_top_LAYOUT_ENV) START_DB=$(abspath $(BURST_START)) \
                           SPARES_USED=$(abspath $(BURST_SPARES))

$(BURST_START): $(BUILD)/roc_top/eco/roc_top.odb $(TOP_ECO_REPORT)
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call digest_rule,$(BURST)/change/inputs.sha,flow/roc_top_burst/change.tcl $(BURST_FLOW) $(BURST_START),$(LAYOUT_SETTINGS) $(roc_top_burst_LAYOUT_ENV)))

$(BURST_CHANGE): $(BURST)/change/inputs.sha
	$(call layout_run,roc_top_burst,flow/roc_top_burst/change.tcl,$(BURST)/change)

$(BURST)/change/roc_top.def $(BURST)/change/roc_top.v $(BURST)/change/roc_top.sdc: $(BURST_CHANGE) ;

change-roc_top_burst: $(BURST_CHANGE)
.PHONY: change-roc_top_burst

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------
# As release 2.0's: the changed DEF, the kit's cells and the
# partition's own GDS, which this release does not change.
BURST_GDS := $(BURST)/gds/roc_top.gds

$(eval $(call digest_rule,$(BURST)/gds/inputs.sha,$(BURST)/change/roc_top.def $(TOP_MERGE_INPUTS) \
  $(TECH_LEF) $(STD_LEF) $(TOP_ABSTRACT)/roc_partition.lef,))

$(BURST_GDS): $(BURST)/gds/inputs.sha
	@mkdir -p $(@D)
	@echo "gds    roc_top release 2.1"
	$(PIN_CPUS) klayout -b -zz -r flow/roc_top/merge_gds.py \
	  -rd def=$(abspath $(BURST)/change/roc_top.def) -rd out=$(abspath $@) \
	  -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(STD_LEF) -rd partition_lef=$(abspath $(TOP_ABSTRACT)/roc_partition.lef) \
	  -rd gds="$(TOP_CELL_GDS) $(abspath $(TOP_PARTITION_GDS))" -rd layers=$(PLATFORM)/sg13g2.lyt \
	  > $(BURST)/gds/merge.log 2>&1 || { tail -20 $(BURST)/gds/merge.log; exit 1; }
	@tail -3 $(BURST)/gds/merge.log

gds-roc_top_burst: $(BURST_GDS)
.PHONY: gds-roc_top_burst

# ---------------------------------------------------------------
# Timing of the joins
# ---------------------------------------------------------------
# One session a stage and corner, from the flow's own extraction; the
# block's slacks are sign-off's.
roc_top_burst_LAYOUT_ENV += BURST_DIR=$(abspath $(BURST))

# $(call burst_figures,STAGE,CORNER,EXTRA)
define burst_figures
$$(eval $$(call digest_rule,$(BURST)/figures/$(1).$(2)/inputs.sha,flow/roc_top_burst/figures.tcl $(BURST_FLOW) $(BURST_START) $(BURST_CHANGE) $(3),$(LAYOUT_SETTINGS) $(roc_top_burst_LAYOUT_ENV)))

$(BURST)/figures/$(1).$(2)/figures.tsv: $(BURST)/figures/$(1).$(2)/inputs.sha
	$$(call layout_run,roc_top_burst,flow/roc_top_burst/figures.tcl,$(BURST)/figures/$(1).$(2))
endef
$(foreach corner,$(BURST_CORNERS),$(eval $(call burst_figures,start,$(corner),)))
$(foreach corner,$(BURST_CORNERS),$(eval $(call burst_figures,change,$(corner),$(BURST)/figures/start.$(corner)/figures.tsv)))

BURST_FIGURES := $(BURST)/change/reports/figures.tsv
$(BURST_FIGURES): $(foreach corner,$(BURST_CORNERS),$(BURST)/figures/change.$(corner)/figures.tsv)
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(BURST_CORNERS),$(BURST)/figures/change.$(corner)/compare.tsv) > $@
	@column -t -s "$$(printf '\t')" $(BURST)/change/reports/nets.tsv
	@column -t -s "$$(printf '\t')" $@

figures-roc_top_burst: $(BURST_FIGURES)
.PHONY: figures-roc_top_burst

# ---------------------------------------------------------------
# Masks
# ---------------------------------------------------------------
# The mask layers on which the changed GDS differs from release 2.0's
# must be exactly those that the change needs.
BURST_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

check-burst-masks: $(TOP_GDS_DIR)/roc_top.gds $(BURST_GDS)
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(TOP_GDS_DIR)/roc_top.gds $(BURST_GDS) \
	  --names $(PLATFORM)/sg13g2.lyp --expect $(BURST_MASKS) --out $(BURST)/gds/masks.tsv
.PHONY: check-burst-masks

# ---------------------------------------------------------------
# Sign-off of the sources alone, for continuous integration
# ---------------------------------------------------------------
# Coverage and mutants of release 2.1 run in make signoff.
signoff-design-roc_top_burst: $(BURST_SRC)/patched
	signoff run signoff/roc_top_burst.toml --only lock,design,bench --out $(SIGNOFF_OUT)/roc_top_burst.design -j $(THREADS)
.PHONY: signoff-design-roc_top_burst

# ---------------------------------------------------------------
# Picture of the change, committed with the documents
# ---------------------------------------------------------------
# Quarter 0's array-control corner, with the used spare cells and the
# BURST register outlined.
images-roc_top_burst: $(BURST_GDS)
	klayout -zz -r scripts/gds_image.py -rd gds=$(BURST_GDS) -rd image=doc/images/roc_top_2_1_array0.png \
	  -rd width=1600 -rd box=30,570,130,660 -rd marks=$(BURST)/change/reports/cells.tsv
.PHONY: images-roc_top_burst
