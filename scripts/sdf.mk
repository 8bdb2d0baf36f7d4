# ---------------------------------------------------------------
# sdf.mk : SDF of the final layout and timing on its delays
# ---------------------------------------------------------------
# The SDF is written from the hand-off netlists and sign-off's own
# parasitics; SDF_VIEWS and SDF_SIGNOFF name another build's.
SDF_OUT        ?= $(BUILD)/sdf
SDF_VIEWS      ?= $(VIEWS)
SDF_SIGNOFF    ?= $(CHECKS_SIGNOFF)
SDF_CORNERS    := slow fast
SDF_NETLISTS   := $(SDF_VIEWS)/roc_partition.routed.v $(SDF_VIEWS)/roc_top.routed.v
SDF_MODELS     := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v)
# time precision of the netlist simulation
SDF_PRECISION  ?= 1ps
SDF_PERIOD_SDC := constraints/roc_top.func160.sdc

# planted faults: a slower read of every partition's pedestal table,
# by the plan's 0.5 ns and by the delay that static timing on the SDF
# gives for a 0.2 ns failure at 6.25 ns; and a late reset release at
# one reset pin of the first partition
SDF_FAULT_INSTANCES := $(foreach p,$(PARTITIONS),$(p)/u_pedestal_table.u_table.u_macro)
SDF_FAULT_ARC       := A_CLK:A_DOUT
SDF_FAULT_DELAY     ?= 0.5
SDF_PLANT_PARTITION := $(firstword $(PARTITIONS))

sdf_spef = $(SDF_SIGNOFF)/$($(1)_RUN)/parasitics/$(VIEWS_CORNER_$(2)).spef

# ===============================================================
# SDF, one corner a session
# ===============================================================
# $(call sdf_corner,CORNER)
define sdf_corner
$(SDF_OUT)/roc_top.$(1).sdf: $(SDF_NETLISTS) $(call sdf_spef,roc_top,$(1)) $(call sdf_spef,roc_partition,$(1)) \
  constraints/roc_top.func.sdc $(call views_kit_libs,$(1)) scripts/sdf.tcl
	@mkdir -p $(SDF_OUT)
	LEVEL=roc_top CORNER=$(1) LIBS="$(call views_kit_libs,$(1))" NETLISTS="$(SDF_NETLISTS)" \
	SPEF=$(call sdf_spef,roc_top,$(1)) BLOCK_SPEF=$(call sdf_spef,roc_partition,$(1)) BLOCKS="$(PARTITIONS)" \
	SDC=constraints/roc_top.func.sdc OUT=$$@ \
	$(PIN_CPUS) sta -no_init -no_splash -exit scripts/sdf.tcl > $(SDF_OUT)/sdf.$(1).log 2>&1 \
	  || { tail -20 $(SDF_OUT)/sdf.$(1).log; rm -f $$@; exit 1; }
	@grep "^sdf:" $(SDF_OUT)/sdf.$(1).log

# fitted to the kit's simulation models, with the table of rewrites
$(SDF_OUT)/roc_top.$(1).models.sdf: $(SDF_OUT)/roc_top.$(1).sdf scripts/sdf_models.py $(SDF_MODELS)
	python3 scripts/sdf_models.py $$< $(addprefix --model ,$(SDF_MODELS)) --precision $(SDF_PRECISION) \
	  --out $$@ --table $(SDF_OUT)/roc_top.$(1).models.tsv

$(SDF_OUT)/roc_top.$(1).pedestal_read.sdf: $(SDF_OUT)/roc_top.$(1).models.sdf scripts/sdf_edit.py
	python3 scripts/sdf_edit.py $$< $(addprefix --instance ,$(SDF_FAULT_INSTANCES)) --arc $(SDF_FAULT_ARC) \
	  --add $(SDF_FAULT_DELAY) --out $$@ --table $(SDF_OUT)/roc_top.$(1).pedestal_read.tsv

$(SDF_OUT)/roc_top.$(1).table_late.sdf: $(SDF_OUT)/roc_top.$(1).models.sdf $(SDF_OUT)/period.slow/summary.tsv scripts/sdf_edit.py
	delay=$$$$(awk -F'\t' 'NR == 2 { print $$$$3 }' $(SDF_OUT)/period.slow/table_plant.tsv); \
	[ -n "$$$$delay" ] || { echo "no table delay in $(SDF_OUT)/period.slow/table_plant.tsv"; exit 1; }; \
	python3 scripts/sdf_edit.py $$< $(addprefix --instance ,$(SDF_FAULT_INSTANCES)) --arc $(SDF_FAULT_ARC) \
	  --add $$$$delay --out $$@ --table $(SDF_OUT)/roc_top.$(1).table_late.tsv

$(SDF_OUT)/roc_top.$(1).reset_plant.sdf: $(SDF_OUT)/roc_top.$(1).models.sdf $(SDF_OUT)/period.slow/summary.tsv scripts/sdf_edit.py
	set -- $$$$(awk -F'\t' 'NR == 2 { print $$$$3, $$$$4, $$$$5 }' $(SDF_OUT)/period.slow/reset_plant.tsv); \
	[ $$$$# -eq 3 ] || { echo "no reset plant in $(SDF_OUT)/period.slow/reset_plant.tsv"; exit 1; }; \
	python3 scripts/sdf_edit.py $$< --instance $$$$1 --arc $$$$2 --add $$$$3 --out $$@ \
	  --table $(SDF_OUT)/roc_top.$(1).reset_plant.tsv

# timing on the SDF as sta wrote it
$(SDF_OUT)/period.$(1)/summary.tsv: $(SDF_OUT)/roc_top.$(1).sdf $(SDF_NETLISTS) $(SDF_PERIOD_SDC) \
  $(call views_kit_libs,$(1)) scripts/sdf_period.tcl
	@mkdir -p $(SDF_OUT)/period.$(1)
	LEVEL=roc_top CORNER=$(1) LIBS="$(call views_kit_libs,$(1))" NETLISTS="$(SDF_NETLISTS)" SDF=$$< \
	SDC=$(SDF_PERIOD_SDC) PLANT_PARTITION=$(SDF_PLANT_PARTITION) OUT=$(SDF_OUT)/period.$(1) \
	$(PIN_CPUS) sta -no_init -no_splash -exit scripts/sdf_period.tcl > $(SDF_OUT)/period.$(1).log 2>&1 \
	  || { tail -20 $(SDF_OUT)/period.$(1).log; rm -f $$@; exit 1; }
	@grep "^sdf_period:" $(SDF_OUT)/period.$(1).log
endef

$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_corner,$(corner))))

sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_OUT)/roc_top.$(corner).models.sdf)
sdf-fault: $(addprefix $(SDF_OUT)/roc_top.slow.,pedestal_read.sdf table_late.sdf reset_plant.sdf)
sdf-period: $(foreach corner,$(SDF_CORNERS),$(SDF_OUT)/period.$(corner)/summary.tsv)
.PHONY: sdf sdf-fault sdf-period

# ===============================================================
# Bad inputs
# ===============================================================
# Each script must stop on its bad input with its own message.
SDF_CASES := tests/cases/sdf_bad

check-sdf-inputs:
	@mkdir -p $(SDF_OUT)/bad
	@failed=""; \
	run() { name=$$1; message=$$2; shift 2; \
	  if "$$@" > $(SDF_OUT)/bad/$$name.log 2>&1; then failed="$$failed $$name(passed)"; \
	  elif ! grep -q "$$message" $(SDF_OUT)/bad/$$name.log; then failed="$$failed $$name(other-error)"; \
	  else echo "$$name: stopped, $$(grep -m1 "$$message" $(SDF_OUT)/bad/$$name.log)"; fi; }; \
	run sdf_no_spef "Error: missing input" env LEVEL=roc_top CORNER=slow LIBS="$(call views_kit_libs,slow)" \
	  NETLISTS="$(SDF_NETLISTS)" SPEF=$(SDF_OUT)/bad/none.spef BLOCK_SPEF=$(call sdf_spef,roc_partition,slow) \
	  BLOCKS="$(PARTITIONS)" SDC=constraints/roc_top.func.sdc OUT=$(SDF_OUT)/bad/none.sdf \
	  sta -no_init -no_splash -exit scripts/sdf.tcl; \
	run sdf_models_increment "unknown construct" python3 scripts/sdf_models.py $(SDF_CASES)/increment.sdf \
	  --out $(SDF_OUT)/bad/increment.sdf --table $(SDF_OUT)/bad/increment.tsv; \
	run sdf_edit_no_instance "is in the SDF 0 times" python3 scripts/sdf_edit.py $(SDF_CASES)/one_cell.sdf \
	  --instance u_partition0/u_pedestal_table.u_table.u_macro --arc $(SDF_FAULT_ARC) --add 0.5 \
	  --out $(SDF_OUT)/bad/edit.sdf; \
	run sdf_period_one_cell "are not annotated" env LEVEL=roc_top CORNER=slow LIBS="$(call views_kit_libs,slow)" \
	  NETLISTS="$(SDF_NETLISTS)" SDF=$(SDF_CASES)/one_cell.sdf SDC=$(SDF_PERIOD_SDC) \
	  PLANT_PARTITION=$(SDF_PLANT_PARTITION) OUT=$(SDF_OUT)/bad/period \
	  sta -no_init -no_splash -exit scripts/sdf_period.tcl; \
	if [ -n "$$failed" ]; then echo "check-sdf-inputs: not stopped as expected:$$failed"; exit 1; fi
.PHONY: check-sdf-inputs
