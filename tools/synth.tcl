# ---------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------
set block      $::env(BLOCK)
set out_dir    $::env(OUT_DIR)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------
# The standard cells come first because the first library sets the units.
read_liberty $::env(STD_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(BLOCK_LIBS_SLOW)] ? $::env(BLOCK_LIBS_SLOW) : ""}] {
  read_liberty $lib
}

# Without the technology LEF the wires fall back to the library's wire
# load model, which roughly doubles a block of this size.
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------
set_flatten_separator .

# Registers stay as written and never hold their complement, so that the
# sign-off RTL check and the equivalence proof can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
set read_options [list -top $block]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(RTL)
link_design $block

read_sdc $::env(SDC)

# instantiated clock cells
# An always-enabled clock gate would be dropped as a buffer, and a clock
# mux could be rebuilt from other cells, so every instance is held.
# Before synthesis only instantiated library cells have a ref_name.
set clock_cells [get_cells -hierarchical -quiet -filter $::env(CLOCK_CELL_FILTER)]
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}
puts "held clock cells: [llength $clock_cells]"

# spare cells
# Their outputs have no loads, so synthesis would remove them, and their
# tie cells would give way to constants. Each is held under its name.
set spare_cells [get_cells -hierarchical -quiet -filter $::env(SPARE_CELL_FILTER)]
if {[llength $spare_cells] > 0} {
  set_dont_touch $spare_cells
}
puts "held spare cells: [llength $spare_cells]"

# ---------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/$block.v
report_results            > $out_dir/results.rpt
report_cell_usage         > $out_dir/cells.rpt
report_estimate           > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
