# ---------------------------------------------------------------
# roc_partition.toml : partition sign-off configuration
# ---------------------------------------------------------------
include = ["signoff/roc_partition.limits.toml", "$power_point"]
name    = "$run_name"
design  = "$design_file"

# The hub divides clk_core and aligns the three clocks at the ports.
related_clocks = [["clk_core", "clk_word", "clk_col"]]

# The power point sets the mode, bench run, window, corner and macro
# power of the power and IR checks. The main run takes readout at the
# typical corner at 140 MHz; make power-points runs the others, each
# under a name of its own. make signoff-bench160 runs the bench at the
# 160 MHz grade with a design file of that period.
[vars]
design_file = "designs/roc_partition.json"
run_name    = "roc_partition"
power_point = "signoff/power/roc_partition.readout_func_typ.toml"

# ===============================================================
# Files
# ===============================================================
[files]
synth = "build/roc_partition/synth/roc_partition.v"
def   = "build/roc_partition/eco/roc_partition.def"
gds   = "build/roc_partition/gds/roc_partition.gds"

# ===============================================================
# Macros
# ===============================================================
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ===============================================================
# Modes
# ===============================================================
[[mode]]
name = "func"
sdc  = ["constraints/roc_partition.func.sdc"]

[[mode]]
name = "func160"
sdc  = ["constraints/roc_partition.func160.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roc_partition.shift.sdc"]

# ===============================================================
# Simulation
# ===============================================================
# The bench drives the partition through the top's clock hubs, whose
# dividers (sg13g2_dfrbp_1, no other register uses it) are modelled
# with a blocking update. The divided clocks then rise before any
# clk_core register takes its new value, as in silicon.
[sim]
models = ["tb/models/sg13g2_dfrbp_1.v"]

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

# ===============================================================
# Scan
# ===============================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ===============================================================
# Port budgets
# ===============================================================
# Budgets count from the partition's clock ports, because the top
# times the block by a view whose arcs start there. The ADC window
# is the array's 2.0 to 11.4 ns plus 1.4 ns for the forwarded
# clk_col_out and the top band's buffer. The reset is released by
# the hub's last stage, clocked up to 0.8 ns ahead of the port.
[[timing.port]]
name     = ["adc_*"]
input_ns = [2.0, 12.8]

[[timing.port]]
name     = ["rst_n"]
input_ns = [-0.8, 1.0]

# The read control takes row_start at the next clk_core edge.
[[timing.port]]
name      = ["row_start"]
input_pct = [0.0, 25.0]

# The top's scan inputs count from its registers' mean clock, and so
# do these: half the period, up to 0.1 ns between the two mean clocks
# and up to 0.9 ns of the top's buffer and wire, 1.2 ns kept.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 4.77]
against   = "mean"

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func160"]
input_ns  = [0.0, 4.32]
against   = "mean"

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 21.2]
against   = "mean"

# Every other synchronous port gets half its clock's period on each
# side of the boundary.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
against    = "pin"
driver     = "sg13g2_buf_4"
load_ff    = 10

# ===============================================================
# Project check faults
# ===============================================================
# Each bad input is merged into the built file that the check reads.
# The placement is brought up to date first, so that the floorplan
# check does not place again over the planted DEF.
[[fault]]
name    = "floorplan_bank_facing"
build   = "make place-roc_partition && python3 tests/faults/plant.py floorplan_bank_facing"
command = "make check-floorplan-roc_partition"
says    = "FAIL  bank pair left facing"

[[fault]]
name    = "scan_flop_unscanned"
build   = "make place-roc_partition && python3 tests/faults/plant.py scan_flop_unscanned"
command = "make check-floorplan-roc_partition"
says    = "FAIL  scan coverage"

[[fault]]
name    = "utilization_bank_lost"
build   = "python3 tests/faults/plant.py utilization_bank_lost"
command = "make check-utilization"
says    = "FAIL  utilization"

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/scan_cut.py"
command = "make check-scan-shift"
says    = "check-scan-shift failed: roc_partition roc_top"
release = true

# ===============================================================
# Spare-cell check faults
# ===============================================================
# Each fault rewrites the placed partition, which the check reads
# before the tree, with one broken spare-cell rule; the check reads
# the floorplan and final DEFs beside it.
[[fault]]
name    = "spare_group_cell_lost"
build   = "python3 tests/faults/spare_faults.py group_cell_lost build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  spare group mix"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]

[[fault]]
name    = "spare_cell_moved"
build   = "python3 tests/faults/spare_faults.py cell_moved build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  spare fixed places"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]

[[fault]]
name    = "spare_input_untied"
build   = "python3 tests/faults/spare_faults.py input_untied build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  spare ties"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]

[[fault]]
name    = "spare_clock_on_tree"
build   = "python3 tests/faults/spare_faults.py clock_on_tree build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  spare clock pins"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]

[[fault]]
name    = "spare_flop_in_chain"
build   = "python3 tests/faults/spare_faults.py flop_in_chain build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  spare scan"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]

[[fault]]
name    = "spare_register_far"
build   = "python3 tests/faults/spare_faults.py register_far build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  spare distance 300"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]

[[fault]]
name    = "spare_critical_far"
build   = "python3 tests/faults/spare_faults.py critical_far build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  spare distance 100"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]

[[fault]]
name    = "spare_net_eight_loads"
build   = "python3 tests/faults/spare_faults.py net_eight_loads build/roc_partition/place/roc_partition.def"
command = "make check-spares-roc_partition"
says    = "FAIL  largest load count"
needs   = ["build/roc_partition/floorplan/roc_partition.def", "build/roc_partition/place/roc_partition.def", "build/roc_partition/eco/roc_partition.def"]
