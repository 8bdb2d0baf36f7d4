# ---------------------------------------------------------------
# scan.mk : simulator command of the scan shift check
# ---------------------------------------------------------------
SCAN_SIM_THREADS ?= $(THREADS)
SCAN_KIT_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(foreach m,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v) \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call scan_sim_run,NETLISTS,TOP_FLAG,PLUSARGS,OUTDIR)
# Cells run from their functional models without specify blocks, so
# the netlist starts from X and every register is set by the shift.
define scan_sim_run
	@mkdir -p $(4)
	@printf "%s\n" -DFUNCTIONAL -nospecify $(SCAN_KIT_MODELS) $(1) tb/scan_shift_tb.sv > $(4)/files.f
	poppy sim -f $(4)/files.f -f $(3) --top scan_shift_tb -GTOP=$(2) \
	  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) --cache $(4)/cache \
	  > $(4)/run.log 2>&1 || { tail -30 $(4)/run.log; exit 1; }
	@grep -E "^chain|^BENCH" $(4)/run.log
	@tail -n 1 $(4)/run.log | grep -qx "BENCH PASS"
endef

# $(call scan_sdf_run,NETLISTS,SDF,DELAYS,PLUSARGS,OUTDIR)
# Cells run from their timing models with every check on, and a
# violation turns the notifier's register to X. DELAYS (min or max)
# picks one value of the SDF triplets. gatesim_log.py fails the run
# unless every SDF entry was applied, and scan_sdf_result.py judges
# the chains and the violation report.
define scan_sdf_run
	@mkdir -p $(5)
	@printf "%s\n" $(SCAN_KIT_MODELS) $(1) tb/scan_shift_tb.sv > $(5)/files.f
	@rm -f $(5)/tchk.rpt $(5)/status
	@start=$$(date +%s.%N); status=0; \
	$(PIN_CPUS) poppy sim -f $(5)/files.f -f $(4) --top scan_shift_tb -GTOP=1 \
	  -sdf $(3):scan_shift_tb.g_top.dut=$(2) -sdf_port_wires -neg_tchk -tchk_xgen --violations warn -tchk_report $(5)/tchk.rpt \
	  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) --cache $(5)/cache \
	  > $(5)/run.log 2>&1 || status=$$?; \
	echo $$status > $(5)/status; \
	echo "simulation $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s wall, $(SCAN_SIM_THREADS) threads$(if $(CPUS), on CPUs $(CPUS)), exit status $$status"; \
	grep -E "^pin timing|^chain" $(5)/run.log || true; \
	python3 tools/gatesim_log.py --log $(5)/run.log --report $(5)/tchk.rpt --prefix scan_shift_tb.g_top.dut. \
	  --out $(5)/violations.tsv
	tools/scan_sdf_result.py --log $(5)/run.log --tchk $(5)/tchk.rpt --chains 16 && [ "$$(cat $(5)/status)" = 0 ]
endef
