# ---------------------------------------------------------------
# roc_top_trial.toml : metal-only trial on release 2.0's top
# ---------------------------------------------------------------
include = ["signoff/roc_top.limits.toml", "signoff/roc_top.block.toml"]
design  = "design.json"

[vars]
partition_views = "build/roc_top/abstract"

# ===============================================================
# Files
# ===============================================================
# Release 2.0's synthesized netlist. The lane register keeps its
# function, but the spare flop's D now takes the register's Q where
# this netlist ties it low, so equiv would need that flop kept out or
# a netlist that holds it. Only frozen and timing run, and no GDS is
# streamed.
[files]
synth = "build/roc_top/synth/roc_top.v"
def   = "build/roc_top_trial/change/roc_top.def"

# ===============================================================
# Frozen layout
# ===============================================================
# The spare flop's clock pin leaves its tie for the leaf net that
# clocks lane_data[7], so the tree gains that one sink.
[frozen]
start  = "build/roc_top/eco/roc_top.def"
keep   = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only trial: a spare flop's clock pin is joined to the clk_word leaf of the lane register that it copies, which makes it a new sink of that tree"
except = ["u_spare_q0_left.u_flop0"]
