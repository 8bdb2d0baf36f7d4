# ---------------------------------------------------------------
# block.mk : metal-only trial on release 2.0's routed top
# ---------------------------------------------------------------
# Outside make signoff and make release. The routed top after its ECO
# stage is copied, and only the copy is changed.
TRIAL          := $(BUILD)/roc_top_trial
TRIAL_START    := $(TRIAL)/start/roc_top.odb
TRIAL_CHANGE   := $(TRIAL)/change/roc_top.odb
TRIAL_CORNERS  := slow fast
TRIAL_FLOW     := flow/roc_top_trial/setup.tcl flow/roc_top/setup.tcl $(FLOW_LIB) $(KIT_FILES) \
                  $(TOP_SDC) $(TOP_SHIFT_SDC) $(ABSTRACT_VIEWS)
TRIAL_LOAD_LIMIT ?= 8
roc_top_trial_LAYOUT_ENV = $(roc_top_LAYOUT_ENV) TRIAL_DIR=$(abspath $(TRIAL)) \
                           START_DB=$(abspath $(TRIAL_START)) TRIAL_LOAD_LIMIT=$(TRIAL_LOAD_LIMIT)

# ---------------------------------------------------------------
# Start
# ---------------------------------------------------------------
$(TRIAL_START): $(BUILD)/roc_top/eco/roc_top.odb
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------
# Change
# ---------------------------------------------------------------
$(eval $(call digest_rule,$(TRIAL)/change/inputs.sha,flow/roc_top_trial/change.tcl $(TRIAL_FLOW) $(TRIAL_START),$(LAYOUT_SETTINGS) $(roc_top_trial_LAYOUT_ENV)))

$(TRIAL_CHANGE): $(TRIAL)/change/inputs.sha
	$(call layout_run,roc_top_trial,flow/roc_top_trial/change.tcl,$(TRIAL)/change)

$(TRIAL)/change/roc_top.def $(TRIAL)/change/roc_top.v: $(TRIAL_CHANGE) ;

# ---------------------------------------------------------------
# Timing of the joins
# ---------------------------------------------------------------
# $(call trial_figures,STAGE,CORNER,EXTRA)
define trial_figures
$$(eval $$(call digest_rule,$(TRIAL)/figures/$(1).$(2)/inputs.sha,flow/roc_top_trial/figures.tcl $(TRIAL_FLOW) $(TRIAL_START) $(TRIAL_CHANGE) $(3),$(LAYOUT_SETTINGS) $(roc_top_trial_LAYOUT_ENV)))

$(TRIAL)/figures/$(1).$(2)/figures.tsv: $(TRIAL)/figures/$(1).$(2)/inputs.sha
	$$(call layout_run,roc_top_trial,flow/roc_top_trial/figures.tcl,$(TRIAL)/figures/$(1).$(2))
endef
$(foreach corner,$(TRIAL_CORNERS),$(eval $(call trial_figures,start,$(corner),)))
$(foreach corner,$(TRIAL_CORNERS),$(eval $(call trial_figures,change,$(corner),$(TRIAL)/figures/start.$(corner)/figures.tsv)))

TRIAL_REPORT := $(TRIAL)/change/reports/figures.tsv
$(TRIAL_REPORT): $(foreach corner,$(TRIAL_CORNERS),$(TRIAL)/figures/change.$(corner)/figures.tsv)
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(TRIAL_CORNERS),$(TRIAL)/figures/change.$(corner)/compare.tsv) > $@
	@column -t -s "$$(printf '\t')" $(TRIAL)/change/reports/nets.tsv
	@column -t -s "$$(printf '\t')" $@

trial-metal: $(TRIAL_REPORT)
.PHONY: trial-metal

# ---------------------------------------------------------------
# Sign-off, frozen layout and timing only
# ---------------------------------------------------------------
signoff-trial-metal: $(TRIAL)/change/roc_top.def
	signoff run signoff/roc_top_trial.toml --only frozen,timing --out $(BUILD)/signoff/roc_top_trial -j $(THREADS)
.PHONY: signoff-trial-metal
