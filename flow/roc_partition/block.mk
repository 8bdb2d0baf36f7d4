# ---------------------------------------------------------------
# block.mk : roc_partition stages and checks
# ---------------------------------------------------------------
PARTITION_SDC         := constraints/roc_partition.func.sdc
PARTITION_FUNC160_SDC := constraints/roc_partition.func160.sdc
PARTITION_SHIFT_SDC   := constraints/roc_partition.shift.sdc
PARTITION_MODE_SDCS   := $(PARTITION_SDC) $(PARTITION_FUNC160_SDC) $(PARTITION_SHIFT_SDC)

# TIMING_MISSES=record lets a layout with timing misses reach its GDS
TIMING_MISSES ?= stop

roc_partition_LAYOUT_ENV = FUNC_SDC=$(abspath $(PARTITION_SDC)) FUNC160_SDC=$(abspath $(PARTITION_FUNC160_SDC)) \
                           SHIFT_SDC=$(abspath $(PARTITION_SHIFT_SDC)) TIMING_MISSES=$(TIMING_MISSES)

# synthesis meets the faster grade
$(eval $(call synth_block,roc_partition,$(RTL_PARTITION),$(PARTITION_FUNC160_SDC),))

$(eval $(call layout_stage,roc_partition,floorplan,$(roc_partition_NETLIST) $(PARTITION_MODE_SDCS) flow/roc_partition/grid.tcl))
$(eval $(call layout_stage,roc_partition,place,$(roc_partition_floorplan_DB) $(PARTITION_MODE_SDCS)))
$(eval $(call layout_stage,roc_partition,clock,$(roc_partition_place_DB) $(PARTITION_MODE_SDCS)))
$(eval $(call layout_stage,roc_partition,route,$(roc_partition_clock_DB) $(PARTITION_MODE_SDCS)))

# ---------------------------------------------------------------
# ECO
# ---------------------------------------------------------------
# The routed database is timed one corner a session, repaired where
# it misses the margins, and timed again. A miss after the change
# stops the flow ahead of the GDS and the views.
PARTITION_ECO          := $(BUILD)/roc_partition/eco
PARTITION_JUDGE_INPUTS := flow/roc_partition/eco_timing.tcl flow/roc_partition/setup.tcl \
                          $(PARTITION_MODE_SDCS) $(FLOW_LIB) $(KIT_FILES) $(LAYOUT_INPUTS)
PARTITION_ECO_BEFORE   := $(foreach corner,slow fast,$(PARTITION_ECO)/timing/route.$(corner)/timing.tsv)
PARTITION_ECO_AFTER    := $(foreach corner,slow fast,$(PARTITION_ECO)/timing/eco.$(corner)/timing.tsv)
PARTITION_ECO_REPORT   := $(PARTITION_ECO)/reports/timing.txt

# $(call partition_judge,STAGE,CORNER)
define partition_judge
$$(eval $$(call digest_rule,$(PARTITION_ECO)/timing/$(1).$(2)/inputs.sha,$(BUILD)/roc_partition/$(1)/roc_partition.odb $(PARTITION_JUDGE_INPUTS),$(LAYOUT_SETTINGS) $(roc_partition_LAYOUT_ENV)))

$(PARTITION_ECO)/timing/$(1).$(2)/timing.tsv: $(PARTITION_ECO)/timing/$(1).$(2)/inputs.sha $(if $(filter eco,$(1)),$(PARTITION_ECO)/timing/route.$(2)/timing.tsv)
	$$(call layout_run,roc_partition,flow/roc_partition/eco_timing.tcl,$(PARTITION_ECO)/timing/$(1).$(2))
endef
$(foreach stage,route eco,$(foreach corner,slow fast,$(eval $(call partition_judge,$(stage),$(corner)))))

$(eval $(call layout_stage,roc_partition,eco,$(roc_partition_route_DB) $(PARTITION_MODE_SDCS) $(PARTITION_ECO_BEFORE)))

$(PARTITION_ECO_REPORT): $(PARTITION_ECO_AFTER)
	@mkdir -p $(@D)
	awk 'FNR > 1 || NR == 1' $(foreach corner,slow fast,$(PARTITION_ECO)/timing/eco.$(corner)/compare.txt) > $@

eco-roc_partition: $(PARTITION_ECO_REPORT)

# equivalence of the synthesized and the placed netlist
roc_partition_CLOCKS := clk_core clk_word clk_col
$(eval $(call equiv_check,roc_partition,equiv,$(roc_partition_NETLIST),$(RTL_PARTITION),))
$(eval $(call equiv_check,roc_partition,equiv-place,$(BUILD)/roc_partition/place/roc_partition.v,$(RTL_PARTITION),scan_out))

# floorplan, scan and spare-cell targets of the placed partition
check-floorplan-roc_partition: $(roc_partition_place_DB) scripts/check_floorplan scripts/check_spares.py
	scripts/check_floorplan $(BUILD)/roc_partition/place/roc_partition.def --setup flow/roc_partition/setup.tcl
	scripts/check_spares.py $(BUILD)/roc_partition/place/roc_partition.def --before-tree \
	  --floorplan $(BUILD)/roc_partition/floorplan/roc_partition.def --lef $(STD_LEF) $(MACRO_LEFS)
.PHONY: check-floorplan-roc_partition

# the flow's own checks stop on a fault put into the placed partition
check-faults-roc_partition: $(roc_partition_place_DB) scripts/check_flow_faults.tcl
	$(call layout_run,roc_partition,scripts/check_flow_faults.tcl,$(BUILD)/flow/faults)
	@grep -E "^(caught|MISSED|every)" $(BUILD)/flow/faults/check_flow_faults.log
.PHONY: check-faults-roc_partition

EARLY_roc_partition := $(BUILD)/roc_partition/place/roc_partition.def
$(EARLY_roc_partition): $(roc_partition_place_DB)

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------
# The DEF after the ECO is streamed through the platform's technology,
# with the cells' own layouts, and pictured beside it.
PARTITION_GDS      := $(BUILD)/roc_partition/gds/roc_partition.gds
PARTITION_CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds \
                      $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM)/gds/$(m).gds) $(KIT)/sg13g2_sram/gds/$(m).gds))
PARTITION_GDS_INPUTS := scripts/def_to_gds scripts/layout_image scripts/layout_image.tcl \
                        $(PARTITION_CELL_GDS) $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map \
                        $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)
PICTURE_RESOLUTION ?= 1.5

$(eval $(call digest_rule,$(BUILD)/roc_partition/gds/inputs.sha,$(BUILD)/roc_partition/eco/roc_partition.def $(PARTITION_GDS_INPUTS),resolution=$(PICTURE_RESOLUTION)))

$(PARTITION_GDS): $(BUILD)/roc_partition/gds/inputs.sha $(roc_partition_eco_DB) $(PARTITION_ECO_REPORT)
	@mkdir -p $(@D)
	@echo "gds    roc_partition"
	$(PIN_CPUS) python3 scripts/def_to_gds --def $(BUILD)/roc_partition/eco/roc_partition.def \
	  --top roc_partition --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  $(addprefix --lef ,$(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)) $(addprefix --gds ,$(PARTITION_CELL_GDS)) \
	  --out $@ > $(@D)/def_to_gds.log 2>&1 || { cat $(@D)/def_to_gds.log; exit 1; }
	RESOLUTION=$(PICTURE_RESOLUTION) $(PIN_CPUS) scripts/layout_image \
	  $(BUILD)/roc_partition/eco/roc_partition.def $(@D)/roc_partition.png

gds-roc_partition: $(PARTITION_GDS)
.PHONY: gds-roc_partition

$(foreach stage,signoff,$(eval $(call pending_stage,roc_partition,$(stage))))
