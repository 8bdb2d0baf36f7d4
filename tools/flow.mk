# ---------------------------------------------------------------
# flow.mk : synthesis, layout and equivalence tools
# ---------------------------------------------------------------
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck
SIMULATOR   ?= poppy

# every tool on PATH, with its version
check-tools:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
	@$(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version
.PHONY: check-tools

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# Scan flops are swapped in after the floorplan, delay cells are kept
# for hold repair, and no clock gate is inferred. sg13g2_dfrbp_1 is
# left to the clock dividers, which instantiate it and have a
# simulation model of their own.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 \
                  sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* \
                  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
CLOCK_CELL_FILTER := ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2
# The kit cells of the spare groups (instances u_spare_*) have no loads
# and are held as written, under their names.
SPARE_CELL_FILTER := full_name =~ u_spare_* && ref_name =~ sg13g2_*
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_INPUTS   := $(SYNTH_SCRIPT) $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) $(TECH_LEF) $(MACRO_LEFS)
SYNTH_SETTINGS  = $(SYNTH_TOOL) threads=$(THREADS) dont_use=$(SYNTH_DONT_USE) clock_cells=$(CLOCK_CELL_FILTER) spare_cells=$(SPARE_CELL_FILTER)

# $(call synth_run,BLOCK,RTL,SDC,BLACKBOXES,OUTDIR)
define synth_run
	@mkdir -p $(5)
	@echo "synth  $(1)"
	BLOCK=$(1) RTL="$(abspath $(2))" SDC=$(abspath $(3)) BLACKBOXES="$(4)" OUT_DIR=$(abspath $(5)) \
	THREADS=$(THREADS) STD_LIB_SLOW=$(STD_LIB_SLOW) MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" \
	BLOCK_LIBS_SLOW="$($(1)_BLOCK_LIBS_SLOW)" TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) \
	MACRO_LEFS="$(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	CLOCK_CELL_FILTER="$(CLOCK_CELL_FILTER)" SPARE_CELL_FILTER="$(SPARE_CELL_FILTER)" \
	$(PIN_CPUS) $(SYNTH_TOOL) --run-record $(5)/run.json $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 \
	  || { tail -30 $(5)/synth.log; exit 1; }
	@grep -E "^(Cells|Area|Registers|WNS|TNS)|FLOW-04[0-2]" $(5)/synth.log || true
endef

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
LAYOUT_SETTINGS = $(LAYOUT_TOOL) threads=$(THREADS)

# $(call layout_run,BLOCK,SCRIPT,OUTDIR)
define layout_run
	@mkdir -p $(3)
	@echo "layout $(1) $(notdir $(2))"
	BLOCK=$(1) RESULTS=$(abspath $(3)) BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(abspath flow) \
	THREADS=$(THREADS) $(LAYOUT_ENV) $($(1)_LAYOUT_ENV) \
	$(PIN_CPUS) $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(THREADS) \
	  -log $(3)/$(basename $(notdir $(2))).log $(2) > /dev/null 2>&1 \
	  || { tail -40 $(3)/$(basename $(notdir $(2))).log; exit 1; }
endef

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------
EQUIV_SETTINGS = $(EQUIV_TOOL) threads=$(THREADS) wall=$(EQUIV_WALL)
EQUIV_INPUTS   := tools/equiv_job.py
EQUIV_WALL     ?= 1800
EQUIV_LIBS      = $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)

# $(call equiv_run,BLOCK,RTL,NETLIST,OUTDIR,SCAN_OUTPUTS)
# The proof runs in the real folder (never through the build link) with
# its inputs one folder below. Scan outputs, given as SCAN_OUTPUTS, come
# off both sides and scan_en is held low.
define equiv_run
	@rm -rf $(4) && mkdir -p $(4)/in
	@echo "equiv  $(1) $(3)"
	cd "$$(realpath $(4))" && $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(5)) --findings in/findings.txt -o in/ref.v $(abspath $(2)) > ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	python3 tools/equiv_job.py --top $(1) --netlist $(3) --stages $(BUILD)/$(1)/synth/stages \
	  --out "$$(realpath $(4))" $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$($(1)_CLOCKS)) \
	  $(addprefix --remove-port ,$(5)) $(if $(5),--constant scan_en=0) --threads $(THREADS) --wall $(EQUIV_WALL)
	cd "$$(realpath $(4))" && $(PIN_CPUS) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -20 $(4)/run.log; exit 1; }
	@grep -o "Verdict: [A-Z]* (exit [0-9]*)" $(4)/run.log
endef
