# ---------------------------------------------------------------
# roc_top.toml : top-level sign-off configuration
# ---------------------------------------------------------------
include = "signoff/roc_top.limits.toml"
design  = "design.json"

# The partition's timing views; an early run may point elsewhere.
[vars]
partition_views = "build/roc_top/abstract"

# ===============================================================
# Files
# ===============================================================
[files]
synth = "build/roc_top/synth/roc_top.v"
def   = "build/roc_top/eco/roc_top.def"
gds   = "build/roc_top/gds/roc_top.gds"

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

# ===============================================================
# Modes
# ===============================================================
[[mode]]
name = "func"
sdc  = ["constraints/roc_top.func.sdc"]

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
  ["TopMetal2", 5.00, 643.78], ["TopMetal2", 5479.00, 643.78],
  ["TopMetal2", 5.00, 583.78], ["TopMetal2", 5479.00, 583.78],
  ["TopMetal2", 5.00, 523.78], ["TopMetal2", 5479.00, 523.78],
  ["TopMetal2", 5.00, 463.78], ["TopMetal2", 5479.00, 463.78],
  ["TopMetal2", 5.00, 403.78], ["TopMetal2", 5479.00, 403.78],
  ["TopMetal2", 5.00, 343.78], ["TopMetal2", 5479.00, 343.78],
  ["TopMetal2", 5.00, 283.78], ["TopMetal2", 5479.00, 283.78],
  ["TopMetal2", 5.00, 223.78], ["TopMetal2", 5479.00, 223.78],
  ["TopMetal2", 5.00, 163.78], ["TopMetal2", 5479.00, 163.78],
  ["TopMetal2", 5.00, 103.78], ["TopMetal2", 5479.00, 103.78],
  ["TopMetal2", 5.00, 43.78], ["TopMetal2", 5479.00, 43.78],
]
sources.VSS = [
  ["TopMetal2", 5.00, 613.78], ["TopMetal2", 5479.00, 613.78],
  ["TopMetal2", 5.00, 553.78], ["TopMetal2", 5479.00, 553.78],
  ["TopMetal2", 5.00, 493.78], ["TopMetal2", 5479.00, 493.78],
  ["TopMetal2", 5.00, 433.78], ["TopMetal2", 5479.00, 433.78],
  ["TopMetal2", 5.00, 373.78], ["TopMetal2", 5479.00, 373.78],
  ["TopMetal2", 5.00, 313.78], ["TopMetal2", 5479.00, 313.78],
  ["TopMetal2", 5.00, 253.78], ["TopMetal2", 5479.00, 253.78],
  ["TopMetal2", 5.00, 193.78], ["TopMetal2", 5479.00, 193.78],
  ["TopMetal2", 5.00, 133.78], ["TopMetal2", 5479.00, 133.78],
  ["TopMetal2", 5.00, 73.78], ["TopMetal2", 5479.00, 73.78],
  ["TopMetal2", 5.00, 13.78], ["TopMetal2", 5479.00, 13.78],
]

# ===============================================================
# Antenna check fault
# ===============================================================
# The stricter antenna deck must report a gate whose driver joins its
# long Metal2 wire only through Metal3, a net that the kit's own deck
# passes. The clean test layout holds only a net that stands at 210.
[[fault]]
name    = "antenna_bridged_wire"
patch   = "tests/faults/antenna_bridged_wire.patch"
command = "make check-antenna ANTENNA_INPUTS=build/tests/antenna_wire.gds"
says    = "6 over, worst ratio 600.00"

# ===============================================================
# Project check faults
# ===============================================================
# Each bad input is merged into the built file or timing session that
# the check reads.
[[fault]]
name    = "channels_wide"
build   = "python3 tests/faults/plant.py channels_wide"
command = "make check-channels"
says    = "FAIL  channel u_partition0 to u_partition1"

[[fault]]
name    = "tm2_close_lines"
build   = "python3 tests/faults/tm2_close_lines.py"
command = "make check-tm2-spacing"
says    = "tm2-spacing: FAIL"

[[fault]]
name    = "insertion_late_sink"
build   = "python3 tests/faults/plant.py insertion_late_sink"
command = "make check-insertion"
says    = "FAIL  roc_top func slow        5.312 ns"
release = true

[[fault]]
name    = "skew_late_sink"
build   = "python3 tests/faults/plant.py skew_late_sink"
command = "make check-skew"
says    = "FAIL  roc_top func slow      u_partition0   clk_core"
release = true

[[fault]]
name    = "flat_setup_miss"
build   = "python3 tests/faults/plant.py flat_setup_miss"
command = "make check-flat-timing"
says    = "FAIL  roc_top        func   slow"
release = true

[[fault]]
name    = "path_report_no_sink"
build   = "python3 tests/faults/plant.py path_report_no_sink"
command = "make check-path-report"
says    = "paths with a register end that has no clock sink"
release = true

[[fault]]
name    = "clock_slew_limit"
patch   = "tests/faults/clock_slew_limit.patch"
command = "make check-clock-slew"
says    = "clock-slew: FAIL"
release = true

[[fault]]
name    = "array_control_no_reset"
patch   = "tests/faults/array_control_no_reset.patch"
command = "make sim-xcheck"
says    = "BENCH FAIL"
release = true

# The block widened by 116.16 um: 8.14:1, and its straps no longer end
# at the feed points.
[[fault]]
name    = "outline_wide"
build   = "python3 tests/faults/plant.py outline_wide"
command = "make check-outline"
says    = "FAIL  aspect 8.1402:1"

[[fault]]
name    = "power_sources_wide"
build   = "python3 tests/faults/plant.py outline_wide"
command = "make check-power-sources"
says    = "does not span the block"

# ===============================================================
# View check fault
# ===============================================================
# One arc of the built timing view is moved 0.3 ns, which the view
# check must see against the block's own timing.
[[fault]]
name    = "view_arc"
build   = "python3 tests/faults/view_arc.py"
command = "make check-views CHECK_VIEWS_BUILD=0"
says    = "check_views: FAIL"
needs   = ["build/views/work/roc_top/func.slow/roc_top.lib", "build/views/roc_top.slow.spef", "build/views/roc_top.fast.spef", "build/views/roc_top.func.slow.lib", "build/views/roc_top.func.fast.lib", "build/views/roc_top.shift.slow.lib", "build/views/roc_top.shift.fast.lib", "build/views/roc_partition.func.slow.lib", "build/views/roc_partition.func.fast.lib", "build/views/roc_partition.shift.slow.lib", "build/views/roc_partition.shift.fast.lib"]
release = true
