# ---------------------------------------------------------------
# clock.tcl : roc_partition clock trees and timing repair
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_partition/setup.tcl

flow_read_kit
read_db $build_dir/$block/place/$block.odb
flow_read_constraints
estimate_parasitics -placement
file mkdir $results/reports

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# The three clocks enter at the bottom centre. Clusters hold 7 sinks
# at most, one under Liberty's fanout limit, which binds the tree too.
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_fanout \
  -max_skew $tree_max_skew
report_cts -out_file $results/reports/cts.rpt

set ::clock_tree_built 1
flow_read_mode $optimize_mode
estimate_parasitics -placement

# ---------------------------------------------------------------
# One insertion
# ---------------------------------------------------------------
# The hub aligns the three clocks at the ports and the top sees one
# latency for the block, so the shorter trees get buffers at their
# roots until their mean arrival is that of the longest.
set latest 0.0
foreach clock $clock_ports {
  set latest [expr {max($latest, [flow_mean_latency $clock])}]
}
# A port may drive more than 7 tree buffers, a cell may not: such a
# root is split into groups by place before the first root buffer.
proc partition_split_root {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [get_pins [$iterm getName]] $x $y]
  }
  if {[llength $loads] <= $::tree_fanout} {
    return
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / double($::tree_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    insert_buffer -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $::root_delay_cell \
      -buffer_name ${clock}_split -net_name ${clock}_split
  }
}

set dbu [[ord::get_db_block] getDefUnits]
foreach clock $clock_ports {
  set port [[ord::get_db_block] findBTerm $clock]
  set box [$port getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {$core_margin_y + 2 * $row_pitch}]]
  set added 0
  if {$latest - [flow_mean_latency $clock] > $root_tolerance} {
    partition_split_root $clock
    estimate_parasitics -placement
  }
  while {$latest - [flow_mean_latency $clock] > $root_tolerance} {
    if {$added >= 20} {
      error "$clock stays [format %.3f [expr {$latest - [flow_mean_latency $clock]}]] ns short of the longest tree"
    }
    insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $root_delay_cell \
      -buffer_name ${clock}_root -net_name ${clock}_root -location $location
    estimate_parasitics -placement
    incr added
  }
  puts [format "root of %s: %d buffers, mean arrival %.3f ns" $clock $added [flow_mean_latency $clock]]
}

# Macro clocks
# The tree counts the macros' own clock delay, so their pins come
# early. A pin that leads the registers by more than the allowance,
# less what routing was seen to add (up to 0.03 ns), gets buffers.
foreach clock $clock_ports {
  foreach pin [flow_clock_sinks $clock] {
    if {![flow_is_macro_clock_pin $pin]} {
      continue
    }
    set added 0
    while {[flow_mean_latency $clock] - [get_property $pin arrival_max_rise] > $macro_clock_lead - $macro_lead_guard} {
      if {$added >= 4} {
        error "[get_full_name $pin] still leads by over $macro_clock_lead ns"
      }
      insert_buffer -load_pins $pin -buffer_cell $root_delay_cell \
        -buffer_name macro_clock_delay -net_name macro_clock_delay
      estimate_parasitics -placement
      incr added
    }
  }
}
flow_clock_report $results/reports/tree_built.rpt

# ---------------------------------------------------------------
# Repair, functional modes
# ---------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold into the macros
# The banks ask 0.85 to 0.91 ns of hold at the slow corner and the
# table up to 1.08 ns. On the placement estimate their input paths
# read up to 0.10 ns slower at the fast corner than once routed and
# extracted (bank 3's mask pins: 0.43 ns against 0.35 ns), so 0.15 ns
# is kept there: 0.10 ns for that and 0.05 ns left at sign-off. It is
# put on as extra hold uncertainty at the macro clock pins, so that
# no other end pays for it.
proc partition_macro_hold_margin {} {
  set extra [expr {0.05 + $::macro_hold_margin - $::hold_margin}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_clock_uncertainty -hold $extra [get_pins "[$inst getName]/$::macro_clock_pin"]
    }
  }
}
partition_macro_hold_margin

# Hold across the port clocks
# The trees are balanced on the placement estimate. Once routed, clk_word
# was seen 0.07 ns (slow) later against clk_core than that, which took
# up to 0.10 ns of hold from the crossings at the fast corner. Their
# repair keeps that much more than the constraints' crossing uncertainty.
set crossing_route_allowance 0.10
proc partition_crossing_hold_margin {} {
  foreach {launch capture} $::crossing_pairs {
    set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] \
      [expr {$::crossing_hold + $::crossing_route_allowance}]
  }
}
partition_crossing_hold_margin
repair_timing -hold -hold_margin $hold_margin

# The 140 MHz grade has the same hold checks, so this finds little.
flow_read_mode func
partition_macro_hold_margin
partition_crossing_hold_margin
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------
# Repair, shift mode
# ---------------------------------------------------------------
# scan_en is free here, so the shift paths and the gates' test
# enables get their hold repair. The reset distribution is held as
# the functional modes left it.
flow_read_mode shift
partition_macro_hold_margin
partition_crossing_hold_margin
set reset_nets [get_nets [flow_reset_nets rst_n]]
puts "reset distribution held in the shift repair: [llength $reset_nets] nets"
set_dont_touch $reset_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $reset_nets

# Back to the functional mode, which must still hold. Setup is
# repaired again only if it fell under the margin, and never by
# taking out buffers, which would undo the shift mode's hold cells.
flow_read_mode $optimize_mode
partition_macro_hold_margin
partition_crossing_hold_margin
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
flow_check_supplies {VDD VSS}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set setup_wns {}
set hold_wns {}
foreach mode [list shift {*}$function_modes] {
  flow_read_mode $mode
  estimate_parasitics -placement
  report_checks -path_delay min -group_path_count 5 -digits 3 > $results/reports/${mode}_hold_paths.rpt
  foreach corner {slow fast} {
    lappend setup_wns "$mode/$corner [format %.3f [sta::worst_slack -max -corner $corner]]"
    lappend hold_wns "$mode/$corner [format %.3f [sta::worst_slack -min -corner $corner]]"
  }
}
puts "setup_wns_ns [join $setup_wns {, }]"
puts "hold_wns_ns [join $hold_wns {, }]"

set figures [flow_clock_report $results/reports/clock.rpt]
flow_save
flow_report clock
flow_check_constrained $results/reports/constraints.rpt
