# ---------------------------------------------------------------
# timing_session.tcl : flat timing of one level, mode and corner
# ---------------------------------------------------------------
# Runs in sta. One corner per session, because a generated clock's
# latency mixes corners when several are loaded.
foreach name {LEVEL MODE CORNER LIBS NETLISTS SPEF BLOCK_SPEF BLOCKS SDC TREE_BUILT OUT SPARES_USED} {
  set $name $::env($name)
}
file mkdir $OUT

# ===============================================================
# Design
# ===============================================================
foreach lib $LIBS {
  read_liberty $lib
}
foreach netlist $NETLISTS {
  read_verilog $netlist
}
link_design $LEVEL

# top first, then each hardened block under its own instance
read_spef $SPEF
foreach block $BLOCKS {
  read_spef -path $block $BLOCK_SPEF
}

set ::clock_tree_built $TREE_BUILT
read_sdc -echo $SDC

# Before the tree the clocks are ideal, as the placer saw them.
if {$TREE_BUILT} {
  set_propagated_clock [all_clocks]
}

# ===============================================================
# Spare cells in use
# ===============================================================
# SPARES_USED names the list of spare cells that a metal-only change
# joined to the logic; its flops are clock sinks like any register.
set used_spares [dict create]
if {$SPARES_USED ne ""} {
  if {![file isfile $SPARES_USED]} {
    puts "Error: no list of used spare cells $SPARES_USED"
    exit 1
  }
  set channel [open $SPARES_USED r]
  foreach line [split [read $channel] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} {
      continue
    }
    if {![regexp {(^|/)u_spare_[^/]*\.[^/]+$} $name] || [dict exists $used_spares $name]} {
      puts "Error: $SPARES_USED: $name is no spare cell or is listed twice"
      exit 1
    }
    if {[llength [get_cells -quiet $name]] != 1} {
      puts "Error: $SPARES_USED names $name, not a cell of $LEVEL"
      exit 1
    }
    dict set used_spares $name 1
  }
  close $channel
  if {[dict size $used_spares] == 0} {
    puts "Error: $SPARES_USED names no cell"
    exit 1
  }
  puts "spare cells in use: [dict size $used_spares] from $SPARES_USED"
}

# ===============================================================
# Summary
# ===============================================================
set summary [open $OUT/summary.tsv w]
puts $summary "level\t$LEVEL"
puts $summary "mode\t$MODE"
puts $summary "corner\t$CORNER"
puts $summary "spef\t$SPEF"
puts $summary "block_spef\t$BLOCK_SPEF"
puts $summary "blocks\t[llength $BLOCKS]"
puts $summary "instances\t[llength [get_cells -hierarchical *]]"
puts $summary "spares_used\t[dict size $used_spares]"
puts $summary "setup_wns\t[format %.4f [sta::worst_slack -max]]"
puts $summary "setup_tns\t[format %.4f [sta::total_negative_slack -max]]"
puts $summary "hold_wns\t[format %.4f [sta::worst_slack -min]]"
puts $summary "hold_tns\t[format %.4f [sta::total_negative_slack -min]]"
foreach clock [all_clocks] {
  puts $summary "clock\t[get_name $clock]\t[get_property $clock period]"
}

# ===============================================================
# Clock sinks
# ===============================================================
# Divider registers are those in the fan-in of a generated clock's
# own pin: they generate clocks and are listed apart.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set dividers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    foreach cell [get_fanin -to $source -flat -only_cells] {
      set cell_name [get_full_name $cell]
      if {[dict exists $registers $cell_name]} {
        dict set dividers $cell_name 1
      }
    }
  }
}

# The divider cell is reserved for the dividers, which also finds them
# in the shift mode, where no generated clock names them.
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_dfrbp_1"] {
  dict set dividers [get_full_name $cell] 1
}

# Reset registers launch resets, not data, and are timed by recovery
# and removal: the reset pipeline and the hubs' last stages.
set reset_registers {}
foreach cell [all_registers -cells] {
  set cell_name [get_full_name $cell]
  if {[string match u_reset_tree.* $cell_name] || [regexp {^u_hub[0-4]\.reset_n} $cell_name]} {
    dict set reset_registers $cell_name 1
  }
}

# The ring master's registers sit behind the clk_ring multiplexer; in
# the shift mode they run on clk_core but keep the ring's own tree.
set ring_registers {}
set ring_mux [get_pins -quiet u_ring_clock_mux.u_mux/X]
if {[llength $ring_mux] > 0} {
  foreach cell [get_fanout -from $ring_mux -flat -only_cells] {
    set cell_name [get_full_name $cell]
    if {[dict exists $registers $cell_name]} {
      dict set ring_registers $cell_name 1
    }
  }
}

# A spare flop on a clock that the list does not name is a joined
# register that no sink list holds; it is reported, never dropped.
set sink_rows {}
set clocked_spares {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  # unused spare flops: clock pin tied, no sink of the tree
  if {[regexp {(^|/)u_spare_[^/]*\.} $cell_name] && ![dict exists $used_spares $cell_name]} {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clocked_spares $cell_name
    }
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[dict exists $dividers $cell_name]} {
    set kind divider
  } elseif {[dict exists $reset_registers $cell_name]} {
    set kind reset
  } elseif {[dict exists $ring_registers $cell_name]} {
    set kind ring
  } elseif {[string match sg13g2_* [get_property $cell ref_name]]} {
    set kind flop
  } else {
    set kind macro
  }
  lappend sink_rows [list $pin [join [lsort $clocks] ,] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $kind]
}
puts $summary "clocked_spares\t[join [lsort $clocked_spares] ,]"

# Clock gates are no registers but end the gating checks; they are
# listed so that those paths find their capture pin.
set gates {}
foreach gate_cell {sg13g2_lgcp_1 sg13g2_slgcp_1} {
  set gates [concat $gates [get_cells -quiet -hierarchical -filter "ref_name == $gate_cell"]]
}
foreach cell $gates {
  set pin [get_pins [get_full_name $cell]/CLK]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  lappend sink_rows [list $pin [join [lsort $clocks] ,] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] gate]
}

# ===============================================================
# Paths among the clocks
# ===============================================================
# Worst path to each endpoint, setup and hold. OpenSTA's clk_skew is
# not written: it drops a generated clock's source latency at launch
# only and adds CRPR and uncertainty, so skew is taken from sinks.tsv.
# The synchronous clocks only, so that every endpoint has its path
# among them at both corners whatever clk_ring does.
set synchronous [get_clocks -quiet {clk_core clk_word* clk_col*}]
set paths [open $OUT/paths.tsv w]
puts $paths "check\tstart\tend\tlaunch\tcapture\tslack"
set ends_count 0
foreach {check delay} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $delay -from $synchronous -to $synchronous \
                      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    puts $paths "$check\t$start\t$end\t$launch\t$capture\t[get_property $path_end slack]"
    incr ends_count
  }
}
close $paths
puts $summary "path_ends\t$ends_count"

# ===============================================================
# Nominal clock arrivals
# ===============================================================
# Skew is judged without the derates, so the sinks' late arrivals are
# read once more with unit derates. This comes last because it retimes
# the whole design.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
set sinks [open $OUT/sinks.tsv w]
puts $sinks "pin\tclocks\tlate\tearly\tnominal\tkind"
foreach row $sink_rows {
  lassign $row pin clocks late early kind
  puts $sinks "[get_full_name $pin]\t$clocks\t$late\t$early\t[get_property $pin arrival_max_rise]\t$kind"
}
close $sinks
puts $summary "sinks\t[llength $sink_rows]"

puts $summary "complete\t1"
close $summary
