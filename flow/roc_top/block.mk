# ---------------------------------------------------------------
# block.mk : roc_top stages and partition views
# ---------------------------------------------------------------
TOP_SDC           ?= constraints/roc_top.func.sdc
TOP_FUNC160_SDC   := constraints/roc_top.func160.sdc
TOP_SHIFT_SDC     := constraints/roc_top.shift.sdc
TOP_MODE_SDCS     := $(TOP_SDC) $(TOP_FUNC160_SDC) $(TOP_SHIFT_SDC)
TOP_ABSTRACT      := $(BUILD)/roc_top/abstract
ABSTRACT_CORNERS  := slow typ fast
ABSTRACT_LIBS     := $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_ABSTRACT)/$(corner)/roc_partition.lib)
ABSTRACT_VIEWS    := $(TOP_ABSTRACT)/roc_partition.lef $(ABSTRACT_LIBS)

# The partition's views come from its database after the ECO, with its
# clock tree and wires; ABSTRACT_SOURCE=place gives early ones from
# placement.
ABSTRACT_SOURCE   ?= eco
ABSTRACT_DB       := $(BUILD)/roc_partition/$(ABSTRACT_SOURCE)/roc_partition.odb
ABSTRACT_JUDGED   := $(if $(filter eco,$(ABSTRACT_SOURCE)),$(PARTITION_ECO_REPORT))

roc_top_BLOCK_LIBS_SLOW = $(abspath $(TOP_ABSTRACT)/slow/roc_partition.lib)
roc_top_LAYOUT_ENV      = FUNC_SDC=$(abspath $(TOP_SDC)) FUNC160_SDC=$(abspath $(TOP_FUNC160_SDC)) \
                          SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) TIMING_MISSES=$(TIMING_MISSES) \
                          PARTITION_ABSTRACT=$(abspath $(TOP_ABSTRACT)) \
                          PARTITION_DB=$(abspath $(ABSTRACT_DB)) PARTITION_SDC=$(abspath $(PARTITION_SDC))

# ---------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------
# One session a corner: with several corners loaded, every view would
# get the slow corner's clock-to-output and hide hold at the top.
$(TOP_ABSTRACT)/%/roc_partition.lib: $(ABSTRACT_DB) $(ABSTRACT_JUDGED) $(PARTITION_SDC) flow/roc_top/abstract.tcl
	$(call layout_run,roc_top,flow/roc_top/abstract.tcl,$(TOP_ABSTRACT)/$*)

$(TOP_ABSTRACT)/roc_partition.lef: $(TOP_ABSTRACT)/slow/roc_partition.lib

abstract-roc_top: $(ABSTRACT_VIEWS)
.PHONY: abstract-roc_top

# ---------------------------------------------------------------
# Synthesis and layout
# ---------------------------------------------------------------
# synthesis meets the faster grade
$(eval $(call synth_block,roc_top,$(RTL_TOP),$(TOP_FUNC160_SDC),roc_partition))
$(BUILD)/roc_top/synth/roc_top.v: $(TOP_ABSTRACT)/slow/roc_partition.lib

$(eval $(call layout_stage,roc_top,floorplan,$(roc_top_NETLIST) $(TOP_MODE_SDCS) $(ABSTRACT_VIEWS) flow/roc_top/pdn.tcl))
$(eval $(call layout_stage,roc_top,place,$(roc_top_floorplan_DB) $(TOP_MODE_SDCS) $(ABSTRACT_VIEWS) flow/roc_top/scan.tcl))

$(eval $(call layout_stage,roc_top,clock,$(roc_top_place_DB) $(TOP_MODE_SDCS) $(ABSTRACT_VIEWS)))
$(eval $(call layout_stage,roc_top,route,$(roc_top_clock_DB) $(TOP_MODE_SDCS) $(ABSTRACT_VIEWS)))

cts-roc_top: clock-roc_top
.PHONY: cts-roc_top

# ---------------------------------------------------------------
# ECO
# ---------------------------------------------------------------
# As in the partition: the routed database is timed one corner a
# session, repaired where it misses the margins, and timed again, and
# a miss after the change stops the flow ahead of the GDS.
TOP_ECO          := $(BUILD)/roc_top/eco
TOP_JUDGE_INPUTS := flow/roc_top/eco_timing.tcl flow/roc_top/setup.tcl $(TOP_MODE_SDCS) \
                    $(ABSTRACT_VIEWS) $(FLOW_LIB) $(KIT_FILES) $(LAYOUT_INPUTS)
TOP_ECO_BEFORE   := $(foreach corner,slow fast,$(TOP_ECO)/timing/route.$(corner)/timing.tsv)
TOP_ECO_AFTER    := $(foreach corner,slow fast,$(TOP_ECO)/timing/eco.$(corner)/timing.tsv)
TOP_ECO_REPORT   := $(TOP_ECO)/reports/timing.txt

# $(call top_judge,STAGE,CORNER)
define top_judge
$$(eval $$(call digest_rule,$(TOP_ECO)/timing/$(1).$(2)/inputs.sha,$(BUILD)/roc_top/$(1)/roc_top.odb $(TOP_JUDGE_INPUTS),$(LAYOUT_SETTINGS) $(roc_top_LAYOUT_ENV)))

$(TOP_ECO)/timing/$(1).$(2)/timing.tsv: $(TOP_ECO)/timing/$(1).$(2)/inputs.sha $(if $(filter eco,$(1)),$(TOP_ECO)/timing/route.$(2)/timing.tsv)
	$$(call layout_run,roc_top,flow/roc_top/eco_timing.tcl,$(TOP_ECO)/timing/$(1).$(2))
endef
$(foreach stage,route eco,$(foreach corner,slow fast,$(eval $(call top_judge,$(stage),$(corner)))))

$(eval $(call layout_stage,roc_top,eco,$(roc_top_route_DB) $(TOP_MODE_SDCS) $(ABSTRACT_VIEWS) $(TOP_ECO_BEFORE)))

$(TOP_ECO_REPORT): $(TOP_ECO_AFTER)
	@mkdir -p $(@D)
	awk 'FNR > 1 || NR == 1' $(foreach corner,slow fast,$(TOP_ECO)/timing/eco.$(corner)/compare.txt) > $@

eco-roc_top: $(TOP_ECO_REPORT)

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------
# The DEF after the ECO streamed with the kit's cells and the
# partition's own GDS, which is made first.
TOP_GDS_DIR       := $(BUILD)/roc_top/gds
TOP_PARTITION_GDS := $(BUILD)/roc_partition/gds/roc_partition.gds
TOP_CELL_GDS      := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TOP_MERGE_INPUTS  := flow/roc_top/merge_gds.py $(TOP_CELL_GDS) $(PLATFORM)/sg13g2.lyt \
                     $(TOP_PARTITION_GDS)

$(eval $(call digest_rule,$(TOP_GDS_DIR)/inputs.sha,$(BUILD)/roc_top/eco/roc_top.def $(TOP_MERGE_INPUTS) \
  $(TECH_LEF) $(STD_LEF) $(TOP_ABSTRACT)/roc_partition.lef,))

$(TOP_GDS_DIR)/roc_top.gds: $(TOP_GDS_DIR)/inputs.sha $(TOP_ECO_REPORT)
	@mkdir -p $(@D)
	@echo "gds    roc_top"
	$(PIN_CPUS) klayout -b -zz -r flow/roc_top/merge_gds.py \
	  -rd def=$(abspath $(BUILD)/roc_top/eco/roc_top.def) -rd out=$(abspath $@) \
	  -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(STD_LEF) -rd partition_lef=$(abspath $(TOP_ABSTRACT)/roc_partition.lef) \
	  -rd gds="$(TOP_CELL_GDS) $(abspath $(TOP_PARTITION_GDS))" -rd layers=$(PLATFORM)/sg13g2.lyt \
	  > $(TOP_GDS_DIR)/merge.log 2>&1 || { tail -20 $(TOP_GDS_DIR)/merge.log; exit 1; }
	@tail -3 $(TOP_GDS_DIR)/merge.log

gds-roc_top: $(TOP_GDS_DIR)/roc_top.gds
.PHONY: gds-roc_top

$(eval $(call pending_stage,roc_top,signoff))
