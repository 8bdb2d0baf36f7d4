# ---------------------------------------------------------------
# eco.tcl : roc_top repair of the routed database
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

set ::clock_tree_built 1
top_load_stage route
set_propagated_clock [all_clocks]
top_read_other_modes
file mkdir $results/reports

set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin 0.05
set hold_margin  0.05

# ---------------------------------------------------------------
# What is left to repair
# ---------------------------------------------------------------
# The judgement comes from the sessions of one corner each, since
# the dividers' generated clocks would mix the corners here. The
# repair itself sees all six scenes at once.
set before [eco_read_figures [lmap corner {slow fast} {string cat $results/timing/route.$corner/timing.tsv}]]
set shortfalls {}
foreach row $before {
  foreach kind [eco_shortfalls $row $setup_margin $hold_margin] {
    lappend shortfalls "[dict get $row mode]/[dict get $row corner] $kind"
  }
}
foreach row $before {
  puts "eco before: [eco_format_row $row]"
}

# ---------------------------------------------------------------
# Test mode buffers
# ---------------------------------------------------------------
# test_mode is held in every mode, so the repairs before routing size
# its buffers and inverters down for area. Their slow edges then reach
# the select pins of the hubs' clock muxes, where static timing counts
# them into each divided clock's transition although a held select
# never switches, while the timing view's session gives a held net no
# edge: each cell behind the port buffer, which keeps its fenced
# place, takes at least strength 4 again here.
set test_mode_strength 4
set test_mode_weak {}
foreach name [top_test_mode_cells] {
  if {$name eq "u_in_test_mode"} {
    continue
  }
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind strength]} {
    error "test mode cell $name is a $master"
  }
  if {$strength < $test_mode_strength} {
    lappend test_mode_weak [list $name ${kind}_$test_mode_strength]
    lappend shortfalls "$name $master"
  }
}

if {[llength $shortfalls] == 0} {
  puts [format "eco: nothing to repair, worst setup %.3f ns (margin %.2f), worst hold %.3f ns (margin %.2f), no electrical violation" \
    [eco_worst $before setup_wns] $setup_margin [eco_worst $before hold_wns] $hold_margin]
  flow_save
  eco_write_changes $results/reports/changes.txt [dict create added {} resized {} moved {} removed {}] {} 0 0
} else {
  puts "eco: to repair [join $shortfalls {, }]"
  eco_extract $results/parasitics {slow slow fast fast slow_func slow fast_func fast slow_shift slow fast_shift fast}

  # The dividers, the test mode buffers, the trunk and the lane delay
  # cells keep their cells.
  set held [concat [top_dividers] [top_test_mode_cells]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_|lane_delay_)} [$inst getName]]} {
      lappend held [$inst getName]
    }
  }

  # -------------------------------------------------------------
  # Repair
  # -------------------------------------------------------------
  # Only sizing and buffering, and hold padding only at the ends
  # under the margin, as in the partition.
  remove_fillers
  set snapshot [eco_snapshot]
  set_routing_layers -signal $min_route_layer-$max_route_layer
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4-$max_route_layer 0.15
  global_route -start_incremental

  foreach entry $test_mode_weak {
    lassign $entry name master
    replace_cell [get_cells $name] [get_lib_cells $master]
  }
  set_dont_touch $held
  repair_design
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only

  # -------------------------------------------------------------
  # Placement and incremental route
  # -------------------------------------------------------------
  set changes [eco_changed_cells $snapshot]
  eco_legalize $changes
  set changes [eco_changed_cells $snapshot]
  set touched [eco_touched_nets $snapshot $changes]
  set destroyed [eco_destroy_wires $touched]
  puts [format "eco: %d cells added, %d resized, %d moved, %d removed; %d nets touched, %d wires destroyed" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes removed]] [llength $touched] $destroyed]
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
  drt::check_drc -output_file $results/reports/route_check.rpt
  set markers [eco_route_markers $results/reports/route_check.rpt]
  eco_write_changes $results/reports/changes.txt $changes $touched $destroyed $markers
  puts "eco: router markers after the incremental route: $markers"
  flow_check_route_report $results/reports/route_check.rpt
  if {[check_antennas -report_file $results/reports/antenna.rpt] != 0} {
    error "antenna violations left, see $results/reports/antenna.rpt"
  }

  global_connect
  flow_save
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
flow_report eco
top_report_scenes
