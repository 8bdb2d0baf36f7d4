# ---------------------------------------------------------------
# block.mk : release 1.1, lane idle word as an ECO on roc_top
# ---------------------------------------------------------------
# Release 1.0 stays buildable as it is. Its sources are copied into
# the build folder with the patches of eco/ applied, and its routed
# database after its own ECO stage is the start of this one.
IDLE          := $(BUILD)/roc_top_idle
IDLE_SRC      := $(IDLE)/src
IDLE_PATCHES  := $(wildcard eco/idle_word_rtl.patch eco/idle_word_bench.patch)
IDLE_GATES    := eco/idle_word_gates.tsv
IDLE_START    := $(BUILD)/roc_top/eco/roc_top.odb
IDLE_RELEASE  := $(BUILD)/roc_top/eco/timing
IDLE_RTL      := $(addprefix $(IDLE_SRC)/,$(RTL_TOP))
IDLE_SOURCES  := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.v model/*.sv))

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
$(eval $(call digest_rule,$(IDLE_SRC)/inputs.sha,$(IDLE_SOURCES) $(IDLE_PATCHES),))

$(IDLE_SRC)/patched: $(IDLE_SRC)/inputs.sha
	@echo "eco    sources of release 1.1"
	rm -rf $(IDLE_SRC)/rtl $(IDLE_SRC)/tb $(IDLE_SRC)/model
	mkdir -p $(IDLE_SRC)
	cp -r rtl tb model $(IDLE_SRC)/
	for file in $(IDLE_PATCHES); do patch -s -d $(IDLE_SRC) -p1 --no-backup-if-mismatch < $$file; done
	@touch $@

$(IDLE_RTL): $(IDLE_SRC)/patched ;

eco-sources: $(IDLE_SRC)/patched
.PHONY: eco-sources

# ---------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------
# The netlist is what sign-off proves the final layout equal to; the
# layout takes only the gate patch.
$(eval $(call digest_rule,$(IDLE)/synth/inputs.sha,$(IDLE_RTL) $(TOP_SDC) $(SYNTH_INPUTS) $(TOP_ABSTRACT)/slow/roc_partition.lib,$(SYNTH_SETTINGS) roc_partition))

$(IDLE)/synth/roc_top.v: $(IDLE)/synth/inputs.sha
	$(call synth_run,roc_top,$(IDLE_RTL),$(TOP_SDC),roc_partition,$(IDLE)/synth)

synth-roc_top_idle: $(IDLE)/synth/roc_top.v
.PHONY: synth-roc_top_idle

# The gate patch is found again from release 1.0's netlist and must
# equal the committed one.
check-idle-gates:
	scripts/eco_gate_patch.py --netlist $(BUILD)/roc_top/eco/roc_top.v --def $(BUILD)/roc_top/eco/roc_top.def \
	  --liberty $(STD_LIB_SLOW) --config signoff/roc_top_idle.toml \
	  --out $(IDLE_GATES) --check
.PHONY: check-idle-gates

# ---------------------------------------------------------------
# Patch, judgement and repair
# ---------------------------------------------------------------
IDLE_FLOW   := flow/roc_top_idle/setup.tcl flow/roc_top/setup.tcl $(FLOW_LIB) $(KIT_FILES) \
               $(TOP_SDC) $(TOP_SHIFT_SDC) $(ABSTRACT_VIEWS)
roc_top_idle_LAYOUT_ENV = $(roc_top_LAYOUT_ENV) IDLE_DIR=$(abspath $(IDLE)) \
                          RELEASE_TIMING=$(abspath $(IDLE_RELEASE)) START_DB=$(abspath $(IDLE_START)) \
                          ECO_GATES=$(abspath $(IDLE_GATES))

# $(call idle_stage,STAGE,INPUTS)
define idle_stage
$$(eval $$(call digest_rule,$(IDLE)/$(1)/inputs.sha,flow/roc_top_idle/$(1).tcl $(IDLE_FLOW) $(2),$(LAYOUT_SETTINGS) $(roc_top_idle_LAYOUT_ENV)))

$(IDLE)/$(1)/roc_top.odb: $(IDLE)/$(1)/inputs.sha
	$$(call layout_run,roc_top_idle,flow/roc_top_idle/$(1).tcl,$(IDLE)/$(1))

$(IDLE)/$(1)/roc_top.def $(IDLE)/$(1)/roc_top.v: $(IDLE)/$(1)/roc_top.odb ;

$(1)-roc_top_idle: $(IDLE)/$(1)/roc_top.odb
.PHONY: $(1)-roc_top_idle
endef

# $(call idle_judge,STAGE,CORNER,DATABASE,REFERENCE)
define idle_judge
$$(eval $$(call digest_rule,$(IDLE)/timing/$(1).$(2)/inputs.sha,flow/roc_top_idle/timing.tcl $(IDLE_FLOW) $(3) $(4),$(LAYOUT_SETTINGS) $(roc_top_idle_LAYOUT_ENV)))

$(IDLE)/timing/$(1).$(2)/timing.tsv: $(IDLE)/timing/$(1).$(2)/inputs.sha
	$$(call layout_run,roc_top_idle,flow/roc_top_idle/timing.tcl,$(IDLE)/timing/$(1).$(2))
endef

$(foreach corner,slow fast,$(eval $(call idle_judge,release,$(corner),$(IDLE_START),)))
$(eval $(call idle_stage,patch,$(IDLE_START) $(IDLE_GATES)))
$(foreach corner,slow fast,$(eval $(call idle_judge,patch,$(corner),$(IDLE)/patch/roc_top.odb,$(IDLE_RELEASE)/eco.$(corner)/timing.tsv)))

IDLE_PATCH_TIMING := $(foreach corner,slow fast,$(IDLE)/timing/patch.$(corner)/timing.tsv)
$(eval $(call idle_stage,eco,$(IDLE)/patch/roc_top.odb $(IDLE_PATCH_TIMING)))
$(foreach corner,slow fast,$(eval $(call idle_judge,eco,$(corner),$(IDLE)/eco/roc_top.odb,$(IDLE)/timing/patch.$(corner)/timing.tsv)))

IDLE_REPORT := $(IDLE)/eco/reports/timing.txt
$(IDLE_REPORT): $(foreach stage,release eco,$(foreach corner,slow fast,$(IDLE)/timing/$(stage).$(corner)/timing.tsv))
	@mkdir -p $(@D)
	awk 'FNR > 1 || NR == 1' $(foreach corner,slow fast,$(IDLE)/timing/patch.$(corner)/compare.txt) > $@.patch
	awk 'FNR > 1 || NR == 1' $(foreach corner,slow fast,$(IDLE)/timing/eco.$(corner)/compare.txt) > $@
	{ printf "stage\tmode\tcorner\tsetup_ns\thold_ns\n"; \
	  for stage in release patch eco; do for corner in slow fast; do \
	    tail -n +2 $(IDLE)/timing/$$stage.$$corner/lanes.tsv | sed "s/^/$$stage\t/"; \
	  done; done; } > $@.lanes
	@echo "patch against release 1.0:"; cat $@.patch; echo "repair against the patch:"; cat $@
	@echo "lane outputs:"; cat $@.lanes

judge-roc_top_idle: $(IDLE_REPORT)
.PHONY: judge-roc_top_idle

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------
# As release 1.0's: the DEF after the repair, the kit's cells and the
# partition's own GDS, which this release does not change.
IDLE_GDS := $(IDLE)/gds/roc_top.gds

$(eval $(call digest_rule,$(IDLE)/gds/inputs.sha,$(IDLE)/eco/roc_top.def $(TOP_MERGE_INPUTS) \
  $(TECH_LEF) $(STD_LEF) $(TOP_ABSTRACT)/roc_partition.lef,))

$(IDLE_GDS): $(IDLE)/gds/inputs.sha $(IDLE_REPORT)
	@mkdir -p $(@D)
	@echo "gds    roc_top release 1.1"
	$(PIN_CPUS) klayout -b -zz -r flow/roc_top/merge_gds.py \
	  -rd def=$(abspath $(IDLE)/eco/roc_top.def) -rd out=$(abspath $@) \
	  -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(STD_LEF) -rd partition_lef=$(abspath $(TOP_ABSTRACT)/roc_partition.lef) \
	  -rd gds="$(TOP_CELL_GDS) $(abspath $(TOP_PARTITION_GDS))" -rd layers=$(PLATFORM)/sg13g2.lyt \
	  > $(IDLE)/gds/merge.log 2>&1 || { tail -20 $(IDLE)/gds/merge.log; exit 1; }
	@tail -3 $(IDLE)/gds/merge.log

gds-roc_top_idle: $(IDLE_GDS)
.PHONY: gds-roc_top_idle

# ---------------------------------------------------------------
# Sign-off of the sources alone, for continuous integration
# ---------------------------------------------------------------
# Coverage and mutants of release 1.1 run in make signoff.
signoff-design-roc_top_idle: $(IDLE_SRC)/patched
	signoff run signoff/roc_top_idle.toml --only lock,design,bench --out $(SIGNOFF_OUT)/roc_top_idle.design -j $(THREADS)
.PHONY: signoff-design-roc_top_idle

# ---------------------------------------------------------------
# Pictures of release 1.1, committed with the documents
# ---------------------------------------------------------------
# The whole block, and quarter 0's framer slice with the patch's cells
# outlined.
images-roc_top_idle: $(IDLE_GDS)
	klayout -zz -r scripts/gds_image.py -rd gds=$(IDLE_GDS) -rd image=doc/images/roc_top_1_1.png -rd width=1600
	klayout -zz -r scripts/gds_image.py -rd gds=$(IDLE_GDS) -rd image=doc/images/roc_top_1_1_slice0.png \
	  -rd width=1600 -rd box=650,0,1090,100 -rd marks=$(IDLE)/patch/reports/patch_cells.tsv
.PHONY: images-roc_top_idle

# ---------------------------------------------------------------
# Pedestal handshake at the partitions' ports
# ---------------------------------------------------------------
# The top bench with a checker bound to every roc_partition, on the
# patched sources; at least one handshake must have been seen.
IDLE_HANDSHAKE := $(IDLE)/handshake
IDLE_RUNS      := workload rows config swap ring_reset core_reset both_resets ring_loop idle_word \
                  partition_workload partition_stall partition_reset

check-handshake: $(IDLE_SRC)/patched
	rm -rf $(IDLE_HANDSHAKE)
	$(MAKE) --no-print-directory sim-bench SIM_ROOT=$(IDLE_SRC) SIM_BUILD=$(IDLE_HANDSHAKE) \
	  BENCH_EXTRA=$(IDLE_SRC)/tb/roc_handshake_bind.sv BENCH_TESTS="$(IDLE_RUNS)" \
	  || { grep -h -m 2 "^BENCH ERROR" $(IDLE_HANDSHAKE)/bench/*.log; echo "check-handshake: FAIL"; exit 1; }
	@seen=$$(sed -n 's/^BENCH: \([0-9]*\) pedestal handshakes checked.*/\1/p' $(IDLE_HANDSHAKE)/bench/*.log \
	  | awk '{ total += $$1 } END { print total + 0 }'); \
	echo "check-handshake: $$seen pedestal handshakes checked at the partition ports"; \
	[ "$$seen" -gt 0 ] || { echo "check-handshake: FAIL, no handshake seen"; exit 1; }
.PHONY: check-handshake
