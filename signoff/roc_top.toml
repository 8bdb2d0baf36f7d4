# ---------------------------------------------------------------
# roc_top.toml : top-level sign-off configuration
# ---------------------------------------------------------------
include = ["signoff/roc_top.limits.toml", "signoff/roc_top.block.toml", "$power_point"]
name    = "$run_name"
design  = "$design_file"

# The partition's timing views; an early run may point elsewhere.
# make signoff-bench160 runs the bench at the 160 MHz grade with a
# design file of that period.
[vars]
design_file     = "design.json"
run_name        = "roc_top"
partition_views = "build/roc_top/abstract"

# The power point sets the mode, bench run, window and corner of the
# power and IR checks, and each partition counts with the power of the
# partition's run of the same point. make power-points runs the points
# other than readout at the typical corner at 140 MHz.
power_point      = "signoff/power/roc_top.readout_func_typ.toml"
partition_report = "build/signoff/roc_partition/report.json"

# ===============================================================
# Files
# ===============================================================
[files]
synth = "build/roc_top/synth/roc_top.v"
def   = "build/roc_top/eco/roc_top.def"
gds   = "build/roc_top/gds/roc_top.gds"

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

# The list of registers out of spare reach is written from the
# func160 sessions, and an unread slack stops it. (Its comparison with
# the committed list needs sign-off's own parasitics, which a fault's
# copy of the project does not hold.)
[[fault]]
name    = "spare_reach_bad_slack"
build   = "python3 tests/faults/plant.py spare_reach_bad_slack"
command = "make spare-reach"
says    = "slack 'none' is no number"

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

# The top mutant that cuts ped_req to one cycle (control draw, 96 at
# release 4.0.1); the handshake checker at the partitions' ports, which
# sign-off's bench cannot hold, must see it.
[[fault]]
name    = "ped_req_pulse"
patch   = "tests/faults/ped_req_pulse.patch"
command = "make check-handshake"
says    = "ped_req fell before ped_ack"

# The survivor proof of mutant top 104 without the row_valid window of
# the Interface, which the block keeps: the proof must fail.
[[fault]]
name    = "survivor_proof_row_window"
build   = "sed -i 's/(ROW_WINDOW \\&\\& row_window)/(ROW_WINDOW == 2 \\&\\& row_window)/' tb/proofs/proof_framer_crc.sv"
command = "make prove-survivors"
says    = "top104_crc_update    NOT PROVED"

# ===============================================================
# Spare-cell check faults
# ===============================================================
# The final top, after the tree, with one broken spare-cell rule each.
[[fault]]
name    = "spare_top_cell_lost"
build   = "python3 tests/faults/spare_faults.py group_cell_lost build/roc_top/eco/roc_top.def"
command = "make check-spares-roc_top"
says    = "FAIL  spare group mix"
needs   = ["build/roc_top/floorplan/roc_top.def", "build/roc_top/place/roc_top.def", "build/roc_top/eco/roc_top.def", "build/roc_top/abstract/roc_partition.lef"]

[[fault]]
name    = "spare_top_clock_on_tree"
build   = "python3 tests/faults/spare_faults.py clock_on_tree build/roc_top/eco/roc_top.def"
command = "make check-spares-roc_top"
says    = "FAIL  spare clock pins"
needs   = ["build/roc_top/floorplan/roc_top.def", "build/roc_top/place/roc_top.def", "build/roc_top/eco/roc_top.def", "build/roc_top/abstract/roc_partition.lef"]

[[fault]]
name    = "spare_top_register_far"
build   = "python3 tests/faults/spare_faults.py register_far build/roc_top/eco/roc_top.def"
command = "make check-spares-roc_top"
says    = "FAIL  spare distance 300"
needs   = ["build/roc_top/floorplan/roc_top.def", "build/roc_top/place/roc_top.def", "build/roc_top/eco/roc_top.def", "build/roc_top/abstract/roc_partition.lef"]

[[fault]]
name    = "spare_top_net_eight_loads"
build   = "python3 tests/faults/spare_faults.py net_eight_loads build/roc_top/eco/roc_top.def"
command = "make check-spares-roc_top"
says    = "FAIL  largest load count"
needs   = ["build/roc_top/floorplan/roc_top.def", "build/roc_top/place/roc_top.def", "build/roc_top/eco/roc_top.def", "build/roc_top/abstract/roc_partition.lef"]

# ===============================================================
# View check fault
# ===============================================================
# One arc of the built timing view is moved 0.3 ns, which the view
# check must see against the block's flat timing. Only the mode and
# corner of the damaged arc are compared.
[[fault]]
name    = "view_arc"
build   = "python3 tests/faults/view_arc.py"
command = "make check-views CHECK_VIEWS_BUILD=0 VIEWS_MODES=func CHECK_VIEWS_CORNERS=slow"
says    = "check_views: FAIL"
needs   = ["build/views/work/roc_top/func.slow/roc_top.lib", "build/views/roc_top.func.slow.lib",
           "build/views/roc_partition.func.slow.lib", "build/views/roc_top.slow.spef",
           "build/views/roc_partition.slow.spef", "build/roc_top/eco/roc_top.v",
           "build/roc_partition/eco/roc_partition.v"]
release = true
