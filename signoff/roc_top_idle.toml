# ---------------------------------------------------------------
# roc_top_idle.toml : release 1.1 sign-off, lane idle word ECO
# ---------------------------------------------------------------
include = ["signoff/roc_top.limits.toml", "signoff/roc_top.block.toml"]
design  = "eco/roc_top_idle.json"

[vars]
partition_views = "build/roc_top/abstract"

# ===============================================================
# Files
# ===============================================================
# The patched RTL synthesized, and the layout after the ECO's repair
# stage.
[files]
synth = "build/roc_top_idle/synth/roc_top.v"
def   = "build/roc_top_idle/eco/roc_top.def"
gds   = "build/roc_top_idle/gds/roc_top.gds"

# ===============================================================
# Frozen layout
# ===============================================================
# The gates that the patch replaces, and those it leaves without a
# load, are removed from release 1.0's placement. The list is written
# from the gate patch by scripts/eco_gate_patch.py --config, and
# make check-idle-gates compares it.
[frozen]
start  = "build/roc_top/eco/roc_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the lane idle word replaces one gate of each changed lane register's D input in place, and removes the gates that this leaves without a load"
except = [
  "_05284_",
  "_05302_",
  "_05313_",
  "_05330_",
  "_05344_",
  "_05357_",
  "_05358_",
  "_05368_",
  "_05378_",
  "_05394_",
  "_05408_",
  "_05426_",
  "_05436_",
  "_05447_",
  "_05462_",
  "_05471_",
  "_05477_",
  "_05593_",
  "_05601_",
  "_05607_",
  "_05613_",
  "_05621_",
  "_05627_",
  "_05631_",
  "_05639_",
  "_05647_",
  "_05654_",
  "_05660_",
  "_05668_",
  "_05675_",
  "_05681_",
  "_05688_",
  "_05695_",
  "_05720_",
  "_05752_",
  "_05762_",
  "_05772_",
  "_05780_",
  "_05789_",
  "_05797_",
  "_05808_",
  "_05820_",
  "_05832_",
  "_05840_",
  "_05848_",
  "_05856_",
  "_05865_",
  "_05872_",
  "_05878_",
  "_05888_",
  "_05894_",
  "_05900_",
  "_05906_",
  "_05910_",
  "_05915_",
  "_05916_",
  "_05922_",
  "_05927_",
  "_05934_",
  "_05942_",
  "_05948_",
  "_05955_",
  "_05962_",
  "_05969_",
  "_05977_",
  "_05983_",
  "_06004_",
  "_06019_",
  "_06031_",
  "_06040_",
  "_06048_",
  "_06060_",
  "_06070_",
  "_06078_",
  "_06086_",
  "_06094_",
  "_06101_",
  "_06111_",
  "_06118_",
  "_06133_",
  "_06143_",
  "_06150_",
  "_06164_",
  "_06170_",
  "_06178_",
  "_06184_",
  "_06193_",
  "_06199_",
  "_06204_",
  "_06211_",
  "_06216_",
  "_06223_",
  "_06231_",
  "_06239_",
  "_06246_",
  "_06251_",
  "_06259_",
  "_06266_",
  "_06292_",
  "_06302_",
  "_06311_",
  "_06319_",
  "_06333_",
  "_06339_",
  "_06347_",
  "_06355_",
  "_06365_",
  "_06373_",
  "_06382_",
  "_06390_",
  "_06398_",
  "_06409_",
  "_06416_",
  "_06422_",
  "_06437_",
  "_06444_",
  "_06452_",
  "_06458_",
  "_06464_",
  "_06470_",
  "_06477_",
  "_06484_",
  "_06491_",
  "_06497_",
  "_06503_",
  "_06511_",
  "_06518_",
  "_06526_",
  "_06534_",
  "_06535_",
  "_06542_",
  "_06543_",
]

# ===============================================================
# ECO targets
# ===============================================================
# Derived in the specification (Release 1.1) from the gate patch and
# its first placement: 128 gates replaced by 149 cells and 4 dead gates
# removed, 489 nets touched, and one repair buffer for each of the 25
# nets that the patch takes over the fanout limit.
[[goal]]
figure = "cells_removed"
min    = 132
max    = 132

[[goal]]
figure = "cells_added"
max    = 174

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600

# ===============================================================
# Project check faults
# ===============================================================
# Mutant top 95 cuts ped_req to one cycle; the handshake checker at
# the partitions' ports, which sign-off's bench cannot hold, must see
# it.
[[fault]]
name    = "ped_req_pulse"
patch   = "tests/faults/ped_req_pulse.patch"
command = "make check-handshake"
says    = "ped_req fell before ped_ack"

# A gate patch that differs from the one found in release 1.0's
# netlist.
[[fault]]
name    = "idle_gates_edited"
build   = "sed -i 's/^\\(.u_framer_slice0.lane_data.1.\\S*\\t\\S*\\t\\S*\\t\\)sg13g2_a21o_1/\\1sg13g2_a21oi_1/' eco/idle_word_gates.tsv"
command = "make check-idle-gates"
says    = "eco_gate_patch: FAIL"
needs   = ["build/roc_top/eco/roc_top.v", "build/roc_top/eco/roc_top.def"]

# The survivor proof of mutant top 104 without the row_valid window of
# the Interface, which the block keeps: the proof must fail.
[[fault]]
name    = "survivor_proof_row_window"
build   = "sed -i 's/(ROW_WINDOW \\&\\& row_window)/(ROW_WINDOW == 2 \\&\\& row_window)/' eco/proofs/proof_framer_crc.sv"
command = "make prove-survivors TOP_LEVEL=roc_top_idle"
says    = "top104_crc_update    NOT PROVED"
