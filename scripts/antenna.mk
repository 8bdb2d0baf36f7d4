# ---------------------------------------------------------------
# antenna.mk : stricter antenna deck on each level's GDS
# ---------------------------------------------------------------
ANTENNA        := $(CHECKS)/antenna
ANTENNA_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK   := $(ANTENNA)/strict.drc
ANTENNA_CASE   := $(BUILD)/tests/antenna_wire.gds
# each GDS is checked under the top cell that its file is named after
ANTENNA_INPUTS ?= $(BUILD)/roc_partition/gds/roc_partition.gds $(TOP_GDS)

antenna_cell = $(basename $(notdir $(1)))
antenna_dirs = $(foreach gds,$(ANTENNA_INPUTS),$(ANTENNA)/$(call antenna_cell,$(gds)))

# ===============================================================
# Deck copy
# ===============================================================
# The kit's deck takes any diffusion on the finished net for a diode,
# so a driver that joins a gate only through a higher metal hides the
# lower metals' area. The copy counts diffusion only where the layers
# up to the one evaluated reach it, and then judges every net by the
# 200 limit without diode.
$(ANTENNA_DECK): $(ANTENNA_KIT)/antenna.drc scripts/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT)'|" $< > $@

# ===============================================================
# Test layout
# ===============================================================
$(ANTENNA_CASE): tests/cases/antenna_wire.py
	@mkdir -p $(@D)
	klayout -b -r $< -rd output=$@

# ===============================================================
# Deck runs
# ===============================================================
# The deck resolves a relative report path from the layout's folder,
# and exits with status 0 when it cannot write there: pass it whole.
# $(call antenna_run,GDS)
define antenna_run
$$(eval $$(call input_stamp,$(ANTENNA)/$(call antenna_cell,$(1))/inputs.sha,$(1) $(ANTENNA_DECK),$(THREADS),$(ANTENNA_DECK) $(filter $(ANTENNA_CASE),$(1))))

$(ANTENNA)/$(call antenna_cell,$(1))/$(call antenna_cell,$(1)).lyrdb: $(ANTENNA)/$(call antenna_cell,$(1))/inputs.sha
	@echo "antenna $(call antenna_cell,$(1))"
	@rm -f $$@ $$(@D)/seconds
	@start=$$$$(date +%s); \
	$(PIN_CPUS) klayout -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=$(call antenna_cell,$(1)) \
	  -rd report=$$(abspath $$@) -rd threads=$(THREADS) > $$(@D)/run.log 2>&1 \
	  || { tail -20 $$(@D)/run.log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/seconds
endef

$(foreach gds,$(ANTENNA_INPUTS),$(eval $(call antenna_run,$(gds))))

check-antenna: $(foreach dir,$(antenna_dirs),$(dir)/$(notdir $(dir)).lyrdb)
	scripts/check_antenna.py --deck $(ANTENNA_DECK) $(antenna_dirs)

.PHONY: check-antenna
