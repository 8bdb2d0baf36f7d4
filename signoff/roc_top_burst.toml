# ---------------------------------------------------------------
# roc_top_burst.toml : release 2.1 sign-off, BURST tail
# ---------------------------------------------------------------
include = ["signoff/roc_top.limits.toml", "signoff/roc_top.block.toml"]
design  = "eco/roc_top_burst.json"

[vars]
partition_views = "build/roc_top/abstract"

# ===============================================================
# Files
# ===============================================================
# The patched RTL synthesized, and release 2.0's routed top after the
# change stage.
[files]
synth = "build/roc_top_burst/synth/roc_top.v"
def   = "build/roc_top_burst/change/roc_top.def"
gds   = "build/roc_top_burst/gds/roc_top.gds"

# ===============================================================
# Coverage and mutants
# ===============================================================
# Both run on the patched RTL with release 2.0's settings. The used
# cells stand in roc_spare_group_burst as kit cells joined by named
# nets: coverage finds no line or branch there, and the bench checks
# BURST in every cycle instead; mutants draw on those nets like any
# other (run 015 drew u_spare_array0.burst_idle stuck at 0, caught by
# test=tail_reset) but never inside a kit cell. The unused cells are
# tied as in release 2.0 and give neither anything to draw.

# ===============================================================
# Frozen layout
# ===============================================================
# layers are those kept: the change needs Metal1 to Metal5 and Via1
# to Via4 (nine new masks), and the top metals stay release 2.0's.
# The router draws each joined net anew; the short joins and pin
# access take Metal1 to Metal3 with Via1 and Via2, some joins climb to
# Metal4 (Via3), and the two BURST decision nets run from the sequencer
# on Metal4 and Metal5, so their new wires change Via4 and Metal5 too.
[frozen]
start  = "build/roc_top/eco/roc_top.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 joins each quarter's spare flop u_spare_array<Q>.u_flop0 to the clk_col leaf of the BURST line register as the burst_tail register, which makes it a new sink of that quarter's tree"
except = [
  "u_spare_array0.u_flop0",
  "u_spare_array1.u_flop0",
  "u_spare_array2.u_flop0",
  "u_spare_array3.u_flop0",
]

# ===============================================================
# Change targets
# ===============================================================
# Derived in the specification (Release 2.1) from the joins: in each
# quarter the leaf, reset and three new nets and the four tie nets
# that lose loads, and the two decision nets shared by quarter pairs.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 38

# ===============================================================
# Project check faults
# ===============================================================
# The mask comparison with one needed layer left out of the expected
# list must fail.
[[fault]]
name    = "masks_one_left_out"
build   = "sed -i 's/^BURST_MASKS := .*/BURST_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4/' flow/roc_top_burst/block.mk"
command = "make check-burst-masks"
says    = "gds_layer_diff: FAIL"
needs   = ["build/roc_top/gds/roc_top.gds", "build/roc_top_burst/gds/roc_top.gds"]

# The list of used spare cells without one tail flop: the timing
# session leaves that flop out of its sinks while paths still end at
# it, so the path report must fail.
[[fault]]
name    = "burst_flop_unlisted"
patch   = "tests/faults/burst_flop_unlisted.patch"
command = "make check-path-report TOP_LEVEL=roc_top_burst TOP_STAGE=change SPARES_USED=eco/burst_tail_spares.txt"
says    = "paths with a register end that has no clock sink"
needs   = ["build/roc_partition/eco/roc_partition.v", "build/roc_partition/eco/roc_partition.def", "build/roc_top_burst/change/roc_top.v", "build/roc_top_burst/change/roc_top.def", "build/roc_top/abstract/roc_partition.lef", "build/roc_top/abstract/slow/roc_partition.lib"]
release = true
