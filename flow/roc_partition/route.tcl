# ---------------------------------------------------------------
# route.tcl : roc_partition global and detailed routing, fill
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_partition/setup.tcl

flow_read_kit
read_db $build_dir/$block/clock/$block.odb
set ::clock_tree_built 1
flow_read_constraints
file mkdir $results/reports

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $results/reports/antenna_global.rpt

# ---------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------
# Plain fill only: decap cells break Metal1 spacing in this kit.
detailed_placement
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
drt::check_drc -output_file $results/reports/route_check.rpt
flow_check_route_report $results/reports/route_check.rpt
if {[check_antennas -report_file $results/reports/antenna.rpt] != 0} {
  error "antenna violations left, see $results/reports/antenna.rpt"
}

# ---------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------
global_connect
flow_check_supplies {VDD VSS}
flow_save

extract_parasitics -ext_model_file $rcx_rules -for_timing
flow_report route
flow_clock_report $results/reports/clock.rpt
flow_check_constrained $results/reports/constraints.rpt
