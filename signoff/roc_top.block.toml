# ---------------------------------------------------------------
# roc_top.block.toml : roc_top settings of every release
# ---------------------------------------------------------------
# Macros, modes, simulation, scan, crossings, port budgets and power
# feed, included by the sign-off configuration of each release.

# ===============================================================
# Macros
# ===============================================================
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "roc_partition"
lef  = "$partition_views/roc_partition.lef"
gds  = "build/roc_partition/gds/roc_partition.gds"
lib  = { slow = "$partition_views/slow/roc_partition.lib", typical = "$partition_views/typ/roc_partition.lib", fast = "$partition_views/fast/roc_partition.lib" }
report = "$partition_report"

# ===============================================================
# Modes
# ===============================================================
[[mode]]
name = "func"
sdc  = ["constraints/roc_top.func.sdc"]

[[mode]]
name = "func160"
sdc  = ["constraints/roc_top.func160.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roc_top.shift.sdc"]

# ===============================================================
# Simulation
# ===============================================================
# The hub dividers are the only sg13g2_dfrbp_1 cells. They are modelled
# with a blocking update, so that clk_word and clk_col rise before any
# clk_core register takes its new value. As plain flops they would let
# every clk_core path into a divided clock simulate with the data
# launched on the same edge. Static timing checks those paths.
[sim]
models = ["tb/models/sg13g2_dfrbp_1.v"]

[[mutants.keep]]
module = "roc_divider_register"
reason = "holds only the divider cell, whose update order against clk_core is its function in a zero-delay simulation"

# roc_spare_group holds kit cells only, with tied inputs and open
# outputs: sign-off's coverage and mutant runs find no point and no
# instance in it, so it needs no entry (one that matches nothing
# fails). Its cells are held to their ties by make check-spares.

# ===============================================================
# Coverage
# ===============================================================
# The load conditions kept behind the clock gates of release 4.0.
[[coverage.exclude]]
module = "roc_buffer"
text   = ["end else if (hold_load[slot]) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

[[coverage.exclude]]
module = "roc_output_stage"
text   = ["if (word_even_load) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

[[coverage.exclude]]
module = "roc_core_port"
text   = ["end else if (request_take) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

[[coverage.exclude]]
module = "roc_core_port"
text   = ["end else if (start_take) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

[[coverage.exclude]]
module = "roc_crc16"
text   = ["end else if (update) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

[[coverage.exclude]]
module = "roc_framer_control"
text   = ["end else if (crc_strobe) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

[[coverage.exclude]]
module = "roc_sequencer"
text   = ["end else if (running) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

[[coverage.exclude]]
module = "roc_sequencer"
text   = ["end else if (seq_row_first) begin"]
reason = "a register behind a clock gate keeps its own load condition, so that the gate forced open changes nothing; the gate clocks it only where that condition holds, so the branch that keeps the value is reached only with the gate forced open, which make gating-compare runs on every bench run"

# ===============================================================
# Scan
# ===============================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ===============================================================
# Crossings
# ===============================================================
# The raw reset clears every stage of the pipelined reset tree, so
# each chain runs from the synchronizer through its hub's last stage.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous core reset, released through the core reset synchronizer and the hub stages"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
reason = "asynchronous ring reset, released through the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.core_request"]
to     = ["u_core_port.u_request_sync.first_stage"]
reason = "ring request level into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_port.core_acknowledge", "u_core_port.core_ready"]
to     = ["u_ring_master.u_acknowledge_sync.first_stage", "u_ring_master.u_ready_sync.first_stage"]
reason = "core acknowledge and core_ready levels into clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.held_*"]
reason = "held command, address, data and holding registers, taken by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_port.response_*"]
reason = "response status and data, taken by the ring after the synchronized acknowledge"

# ===============================================================
# Port budgets
# ===============================================================
# The array, lane and ring budgets of the functional mode hold in
# the shift mode too, where the forwarded clocks carry clk_core.
[[timing.port]]
name     = ["adc_*"]
modes    = ["shift"]
input_ns = [2.0, 11.4]

[[timing.port]]
name      = ["array_*"]
modes     = ["shift"]
output_ns = [0.0, 11.4]

[[timing.port]]
name      = ["lane_*"]
modes     = ["shift"]
output_ns = [-1.0, 6.4]

# Scan ports, and the ring in shift mode, get half the period on
# each side, counted from the registers' mean clock.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name    = ["ring_out"]
load_ff = 20

# ===============================================================
# Power feed
# ===============================================================
# The chip's supply trunks run up the left and right ends of the
# strip and meet the block's TopMetal2 straps at both of their ends,
# 5 um inside the die. No other point feeds the grid. The lists are
# written from the routed DEF by scripts/power_sources.py (make
# power-sources), and check-power-sources compares them.
[power]
sources.VDD = [
  ["TopMetal2", 5.00, 643.78], ["TopMetal2", 5528.92, 643.78],
  ["TopMetal2", 5.00, 583.78], ["TopMetal2", 5528.92, 583.78],
  ["TopMetal2", 5.00, 523.78], ["TopMetal2", 5528.92, 523.78],
  ["TopMetal2", 5.00, 463.78], ["TopMetal2", 5528.92, 463.78],
  ["TopMetal2", 5.00, 403.78], ["TopMetal2", 5528.92, 403.78],
  ["TopMetal2", 5.00, 343.78], ["TopMetal2", 5528.92, 343.78],
  ["TopMetal2", 5.00, 283.78], ["TopMetal2", 5528.92, 283.78],
  ["TopMetal2", 5.00, 223.78], ["TopMetal2", 5528.92, 223.78],
  ["TopMetal2", 5.00, 163.78], ["TopMetal2", 5528.92, 163.78],
  ["TopMetal2", 5.00, 103.78], ["TopMetal2", 5528.92, 103.78],
  ["TopMetal2", 5.00, 43.78], ["TopMetal2", 5528.92, 43.78],
]
sources.VSS = [
  ["TopMetal2", 5.00, 613.78], ["TopMetal2", 5528.92, 613.78],
  ["TopMetal2", 5.00, 553.78], ["TopMetal2", 5528.92, 553.78],
  ["TopMetal2", 5.00, 493.78], ["TopMetal2", 5528.92, 493.78],
  ["TopMetal2", 5.00, 433.78], ["TopMetal2", 5528.92, 433.78],
  ["TopMetal2", 5.00, 373.78], ["TopMetal2", 5528.92, 373.78],
  ["TopMetal2", 5.00, 313.78], ["TopMetal2", 5528.92, 313.78],
  ["TopMetal2", 5.00, 253.78], ["TopMetal2", 5528.92, 253.78],
  ["TopMetal2", 5.00, 193.78], ["TopMetal2", 5528.92, 193.78],
  ["TopMetal2", 5.00, 133.78], ["TopMetal2", 5528.92, 133.78],
  ["TopMetal2", 5.00, 73.78], ["TopMetal2", 5528.92, 73.78],
  ["TopMetal2", 5.00, 13.78], ["TopMetal2", 5528.92, 13.78],
]

