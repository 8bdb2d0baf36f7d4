# ---------------------------------------------------------------
# eco.tcl : roc_partition repair of the routed database
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_partition/setup.tcl

flow_read_kit
read_db $build_dir/$block/route/$block.odb
set ::clock_tree_built 1
flow_read_constraints
file mkdir $results/reports

# ---------------------------------------------------------------
# What is left to repair
# ---------------------------------------------------------------
# The judgement comes from the sessions of one corner each. The
# partition's clocks are all ports, so this session may hold both
# corners for the repair.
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

# Sizing down for power runs on every routed database, so the repair
# below runs whether or not a margin is missed.
puts "eco: to repair [join $shortfalls {, }] and size down for power"
eco_extract $results/parasitics {slow slow fast fast}

# -------------------------------------------------------------
# Repair
# -------------------------------------------------------------
# Only sizing and buffering: no pin swaps, clones or removed
# buffers, which would rewire more nets than the misses need. Hold
# repair pads only the ends under the margin; without
# -hold_missed_only it also padded ends that met it, and one end
# under the margin cost 112 buffers and 210 resized cells.
remove_fillers
set snapshot [eco_snapshot]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_design
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

flow_read_mode func
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

flow_read_mode shift
set reset_nets [get_nets [flow_reset_nets rst_n]]
set_dont_touch $reset_nets
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_touch $reset_nets

flow_read_mode $optimize_mode
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Sizing down: paths with more than recover_margin of setup slack in
# the optimize mode give the rest up for power; hold is repaired
# again in every mode after it.
repair_timing -recover_power 100 -setup_margin $recover_margin
puts [format "eco: sizing down for power, %d cells resized in all, worst setup %.3f ns" \
  [llength [dict get [eco_changed_cells $snapshot] resized]] [sta::worst_slack -max]]
foreach mode [list func shift $optimize_mode] {
  flow_read_mode $mode
  if {$mode eq "shift"} {
    set_dont_touch $reset_nets
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  if {$mode eq "shift"} {
    unset_dont_touch $reset_nets
  }
}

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

detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
drt::check_drc -output_file $results/reports/route_check.rpt
set markers [eco_route_markers $results/reports/route_check.rpt]
eco_write_changes $results/reports/changes.txt $changes $touched $destroyed $markers
puts "eco: router markers after the incremental route: $markers"
flow_check_route_report $results/reports/route_check.rpt
if {[check_antennas -report_file $results/reports/antenna.rpt] != 0} {
  error "antenna violations left, see $results/reports/antenna.rpt"
}

global_connect
flow_check_supplies {VDD VSS}
flow_save

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules -for_timing
flow_report eco
flow_clock_report $results/reports/clock.rpt
flow_check_constrained $results/reports/constraints.rpt
