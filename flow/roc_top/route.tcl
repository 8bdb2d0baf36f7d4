# ---------------------------------------------------------------
# route.tcl : roc_top antenna cells, routing and fill
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

set ::clock_tree_built 1
top_load_stage clock
set_propagated_clock [all_clocks]
top_read_other_modes

set top [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDefUnits])}] }

set antenna_cell sg13g2_antennanp
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------
# Antenna cells at the partitions
# ---------------------------------------------------------------
# The partition's abstract has no antenna figures, so the router cannot
# see what a long top wire does to the gates behind its pins. Every
# partition input and every gate that a partition drives gets a diode
# of its own beside it.
set site_width [um [[[lindex [$top getRows] 0] getSite] getWidth]]
set diode_count 0
proc diode_beside {net x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set inst   [odb::dbInst_create $block $master antenna_$::diode_count]
  incr ::diode_count
  set x0 [expr {round($x / $::site_width) * $::site_width}]
  $inst setLocation [dbu $x0] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$top getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2 ? [um [$box yMax]] : [um [$box yMin]]}]
      diode_beside $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          diode_beside $net [um $x] [um $y]
        }
      }
    }
  }
}
puts "antenna cells at the partitions: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------
# Signals up to TopMetal1; TopMetal2 carries only the supply straps.
file mkdir $results/reports
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-$max_route_layer 0.15

global_route -congestion_report_file $results/reports/congestion.rpt
top_save_step global

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $results/reports/antenna_global.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $results/reports/global_setup.rpt
top_report_scenes
top_save_step repair

# Detailed routing goes ahead only on a global route without overflow
# and with timing within reach of closure.
set setup_floor -0.5
set hold_floor  -0.1
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
if {$setup_wns < $setup_floor || $hold_wns < $hold_floor} {
  error [format "global route: setup %.3f ns, hold %.3f ns, under the floor of %.2f and %.2f" \
    $setup_wns $hold_wns $setup_floor $hold_floor]
}

# ---------------------------------------------------------------
# Fill and detailed routing
# ---------------------------------------------------------------
# Fill without decap cells, which break Metal1 spacing here, and
# before the router, so that it sees the fill's rails.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -verbose 1

check_antennas -report_file $results/reports/antenna.rpt
global_connect

# the database and DEF before extraction, which drops the router's patches
flow_save

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
flow_report route
top_report_scenes
report_checks -path_delay max -scene slow -through [get_ports {lane_data[*]}] -format end -digits 3 \
  -group_path_count 4 > $results/reports/lanes_setup.rpt
report_checks -path_delay min -scene fast -through [get_ports {lane_data[*]}] -format end -digits 3 \
  -group_path_count 4 > $results/reports/lanes_hold.rpt
report_clock_skew -digits 3 > $results/reports/clock_skew.rpt
