# ---------------------------------------------------------------
# macro_power.mk : SRAM clock energy from counted accesses
# ---------------------------------------------------------------
MACRO_ENERGY    := $(BUILD)/macro_energy
MACRO_CORNER    ?= typ_1p20V_25C
MACRO_PARTITION ?= u_partition0
MACRO_COUNT_LOG ?= $(COUNT_OUT)/count.log
# sign-off's instance table of roc_partition, when one is to be shown
MACRO_INSTANCES ?=
SRAM_LIBERTY    := $(KIT)/sg13g2_sram/lib

# ===============================================================
# Counted and weighted energy
# ===============================================================
# The count log comes from make macro-count, which this target does not
# run, so that one count can be priced at every corner.
macro-energy:
	python3 scripts/macro_energy.py --count $(MACRO_COUNT_LOG) --liberty $(SRAM_LIBERTY) --corner $(MACRO_CORNER) \
	  --partition $(MACRO_PARTITION) $(if $(MACRO_INSTANCES),--instances $(MACRO_INSTANCES)) \
	  --out $(MACRO_ENERGY)/$(MACRO_CORNER)

# ===============================================================
# Bad inputs
# ===============================================================
# The design review's example must pass, and every input planted from
# it must stop the script with its own message.
MACRO_GOOD_LOG := tests/cases/macro_count/review.log
MACRO_BAD      := $(MACRO_ENERGY)/bad

check-macro-energy-input:
	@rm -rf $(MACRO_BAD); mkdir -p $(MACRO_BAD)
	python3 tests/faults/macro_count_bad.py $(MACRO_GOOD_LOG) $(MACRO_BAD)
	@energy() { python3 scripts/macro_energy.py --liberty $(SRAM_LIBERTY) --out $(MACRO_BAD)/out "$$@"; }; \
	energy --count $(MACRO_GOOD_LOG) --corner typ_1p20V_25C > $(MACRO_BAD)/good.txt 2>&1 \
	  || { cat $(MACRO_BAD)/good.txt; echo "check-macro-energy-input: the good example fails"; exit 1; }; \
	failed=""; \
	run() { name=$$1; message=$$2; shift 2; \
	  if energy "$$@" > $(MACRO_BAD)/$$name.txt 2>&1; then failed="$$failed $$name(passed)"; \
	  elif ! grep -q "$$message" $(MACRO_BAD)/$$name.txt; then failed="$$failed $$name(other-error)"; \
	  else echo "$$name: stopped, $$(grep -m1 "Error" $(MACRO_BAD)/$$name.txt)"; fi; }; \
	run unknown_pin "edges with an unknown pin" --count $(MACRO_BAD)/unknown_pin.log --corner typ_1p20V_25C; \
	run truncated "cut short" --count $(MACRO_BAD)/truncated.log --corner typ_1p20V_25C; \
	run no_count "no MACRO_COUNT line" --count $(MACRO_BAD)/no_count.log --corner typ_1p20V_25C; \
	run zero_window "has no length" --count $(MACRO_BAD)/zero_window.log --corner typ_1p20V_25C; \
	run negative "negative rise_000" --count $(MACRO_BAD)/negative.log --corner typ_1p20V_25C; \
	run cell_absent "has no Liberty file" --count $(MACRO_BAD)/cell_absent.log --corner typ_1p20V_25C; \
	run when_absent "groups of A_CLK hold for" --count $(MACRO_BAD)/when_absent.log --corner typ_1p20V_25C \
	  --liberty $(MACRO_BAD)/liberty; \
	run corner_absent "has no Liberty at corner" --count $(MACRO_GOOD_LOG) --corner typ_1p08V_25C; \
	run instance_absent "is not in" --count $(MACRO_GOOD_LOG) --corner typ_1p20V_25C \
	  --instances $(MACRO_BAD)/instances.tsv; \
	if [ -n "$$failed" ]; then echo "check-macro-energy-input: not stopped as expected:$$failed"; exit 1; fi; \
	echo "check-macro-energy-input: every bad input stopped the script"

.PHONY: macro-energy check-macro-energy-input
