# ---------------------------------------------------------------
# sdf.tcl : flat SDF of the routed top, one corner
# ---------------------------------------------------------------
foreach name {LEVEL CORNER LIBS NETLISTS SPEF BLOCK_SPEF BLOCKS SDC OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
  set $name $::env($name)
}
if {$CORNER ni {slow typ fast}} {
  puts "Error: corner $CORNER is not slow, typ or fast"
  exit 1
}

# ===============================================================
# Design
# ===============================================================
if {[llength $SPEF] != 1 || ([llength $BLOCKS] > 0 && [llength $BLOCK_SPEF] != 1)} {
  puts "Error: one SPEF for the level and one for its blocks are needed (SPEF '$SPEF', BLOCK_SPEF '$BLOCK_SPEF')"
  exit 1
}
foreach file [concat $LIBS $NETLISTS $SPEF $BLOCK_SPEF $SDC] {
  if {![file isfile $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}

foreach lib $LIBS {
  read_liberty $lib
}
foreach netlist $NETLISTS {
  read_verilog $netlist
}
link_design $LEVEL

read_spef $SPEF
foreach block $BLOCKS {
  if {[llength [get_cells -quiet $block]] != 1} {
    puts "Error: no instance $block in $LEVEL"
    exit 1
  }
  read_spef -path $block $BLOCK_SPEF
}

# ===============================================================
# Environment
# ===============================================================
# The SDC gives the port drivers and loads. Its clocks are made
# propagated, because an ideal clock would carry its ideal slew down
# the tree, and its case analysis is taken back, so that the test
# paths get their delays as well.
set ::clock_tree_built 0
read_sdc $SDC
set_propagated_clock [all_clocks]
foreach port {test_mode scan_en} {
  unset_case_analysis [get_ports $port]
}

# ===============================================================
# Annotation
# ===============================================================
# Every driver with a load must carry its parasitics, because a net
# without them would be written with an estimate. Outputs left open
# (spare cells, unused Q_N) have no extracted net and are passed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "Error: no parasitic annotation summary"
  exit 1
}
set open_outputs 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "Error: unannotated driver $name is no pin"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net] == 1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
if {$open_outputs + [llength $missing] != $unannotated || $partial != 0 || [llength $missing] > 0} {
  puts "Error: parasitics missing on [llength $missing] driven nets, $partial partly ([lrange $missing 0 9])"
  exit 1
}
puts "sdf: parasitics on every driven net, $open_outputs open outputs"

# ===============================================================
# SDF
# ===============================================================
file mkdir [file dirname $OUT]
write_sdf -no_timestamp -no_version -digits 4 -divider / $OUT
puts "sdf: $LEVEL $CORNER written to $OUT"
