# ---------------------------------------------------------------
# floorplan.tcl : roc_partition outline, macros, pins, scan, grid
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_partition/setup.tcl

flow_read_kit
read_verilog $build_dir/$block/synth/$block.v
link_design $block
flow_read_constraints

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
# Core area = (cells + scan twins) x (1 + tree and repair growth) plus
# spare cells and macros, over the target utilization. The block must
# be 8:1, and it is four partitions wide plus what the top adds, so
#   4 W + added_width = aspect (H + added_height)
# fixes the partition width W from its height H. Both are solved from
# the core area. The height is then rounded to the nearest whole row and
# the width taken from 8:1 again, to the site: a row more or less moves
# the block's aspect by 0.55%, over its tolerance of 0.5%, but the
# utilization by only 0.2 points.
lassign [flow_netlist_area $scan_map $scan_exclude] std_area macro_area scan_growth
set spare_area 0.0
foreach inst [join [dict values [flow_spare_groups]]] {
  set spare_area [expr {$spare_area + [flow_master_area [$inst getMaster]]}]
}
set final_std_area [expr {($std_area - $spare_area + $scan_growth) * (1.0 + $growth_tree_repair) + $spare_area}]
set core_area [expr {($final_std_area + $macro_area) / $target_utilization}]

set width_per_height [expr {$block_aspect / 4.0}]
set width_offset [expr {($block_aspect * $top_added_height - $top_added_width) / 4.0}]
set core_offset  [expr {$width_offset - 2 * $core_margin_x + 2 * $core_margin_y * $width_per_height}]
# core_area = (k h + c) h, with h the core height
set root [expr {sqrt($core_offset * $core_offset + 4.0 * $width_per_height * $core_area)}]
set core_height [expr {($root - $core_offset) / (2.0 * $width_per_height)}]
set core_height [flow_snap $core_height $row_pitch]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width  [expr {($block_aspect * ($die_height + $top_added_height) - $top_added_width) / 4.0}]
set core_width [flow_snap [expr {$die_width - 2 * $core_margin_x}] 0.48]
set die_width  [expr {$core_width + 2 * $core_margin_x}]
puts [format "outline: solved core %.2f x %.2f um, utilization %.2f%% expected there" \
  $core_width $core_height [expr {100.0 * ($final_std_area + $macro_area) / ($core_width * $core_height)}]]

# From release 4.0 on the outline is release 3.0's whatever the solution
# above gives, since the top's outline, pins and spare sites are kept.
set core_width  $kept_core_width
set core_height $kept_core_height
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: utilization %.2f%% expected" \
  [expr {100.0 * ($final_std_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: cells %.0f um2 (spares %.0f), scan %+.0f um2, final cells %.0f um2, macros %.0f um2" \
  $std_area $spare_area $scan_growth $final_std_area $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, block about %.0f x %.0f um" \
  $core_width $core_height $die_width $die_height \
  [expr {4 * $die_width + $top_added_width}] [expr {$die_height + $top_added_height}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0.0 -y_pitch 0.42 -y_offset 0.0
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_route_layer-$max_route_layer

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
set row_height 3.78
set bank_master  [[ord::get_db] findMaster $bank_cell]
set table_master [[ord::get_db] findMaster $table_cell]
set bank_width   [expr {[$bank_master getWidth] / 1000.0}]
set bank_height  [expr {[$bank_master getHeight] / 1000.0}]
set table_width  [expr {[$table_master getWidth] / 1000.0}]
set table_height [expr {[$table_master getHeight] / 1000.0}]

set banks  [flow_macros_of $bank_cell]
set tables [flow_macros_of $table_cell]
if {[llength $banks] != 4 || [llength $tables] != 1} {
  error "expected 4 banks and 1 table, found [llength $banks] and [llength $tables]"
}

# The table's pins are on its lower edge: R0 faces them down to the lanes.
set table_x [flow_snap [expr {($core_x0 + $core_x1 - $table_width) / 2}] 0.48]
set table_y [expr {$core_y0 + [flow_snap [expr {$core_y1 - $table_clearance - $table_height - $core_y0}] $row_height]}]
place_macro -macro_name [lindex $tables 0] -location [list $table_x $table_y] -orientation R0 -exact

# Banks 0 and 1 (pair A) sit back to back in the lower left corner and
# banks 2 and 3 (pair B) in the lower right. The lower bank faces down
# into the channel that holds its read registers, the upper one faces
# up to the lanes.
set lower_y [expr {$core_y0 + $bank_channel}]
set upper_y [expr {$lower_y + [flow_snap_up $bank_height $row_height]}]
set right_x [expr {$core_x0 + [flow_snap [expr {$core_width - $bank_width}] 0.48]}]
place_macro -macro_name [lindex $banks 0] -location [list $core_x0 $lower_y] -orientation R0   -exact
place_macro -macro_name [lindex $banks 1] -location [list $core_x0 $upper_y] -orientation MX   -exact
place_macro -macro_name [lindex $banks 2] -location [list $right_x $lower_y] -orientation MY   -exact
place_macro -macro_name [lindex $banks 3] -location [list $right_x $upper_y] -orientation R180 -exact

# halos: rows cut back, and blockages for the placer
foreach macro [concat $banks $tables] {
  [[ord::get_db_block] findInst $macro] setPlacementStatus FIRM
  flow_macro_halo $macro $macro_halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# ADC groups along the top edge in column order, group 0 leftmost, each
# in its own eighth of the width.
set group_width [expr {$die_width / 8.0}]
set high [flow_bus_bits adc_high*]
set low  [flow_bus_bits adc_low*]
set flag [flow_bus_bits adc_flag*]
for {set group 0} {$group < 8} {incr group} {
  set names {}
  foreach bits [list $high $low] {
    foreach bit [lrange $bits [expr {12 * $group}] [expr {12 * $group + 11}]] {
      lappend names [lindex $bit 0]
    }
  }
  foreach bit [lrange $flag [expr {2 * $group}] [expr {2 * $group + 1}]] {
    lappend names [lindex $bit 0]
  }
  flow_place_row $names [expr {$group * $group_width}] [expr {($group + 1) * $group_width}] \
    $die_height $pin_layer_vertical 0.48
}

# Clocks, reset, framer, sequencer, ring and scan ports at the bottom
# centre, clocks in the middle.
set bottom_pins {}
foreach pattern {cfg_* ped_* seq_* rst_n clk_col clk_core clk_word row_ready row_start row_valid
                 row_data* test_mode scan_en scan_in* scan_out*} {
  foreach bit [flow_bus_bits $pattern] {
    lappend bottom_pins [lindex $bit 0]
  }
}
set pin_pitch 1.92
set bottom_span [expr {[llength $bottom_pins] * $pin_pitch}]
flow_place_row $bottom_pins [expr {($die_width - $bottom_span) / 2}] [expr {($die_width + $bottom_span) / 2}] \
  0 $pin_layer_vertical 0.48

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    error "port [$bterm getName] has no pin"
  }
}

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Sites as the specification derives them (section 8), each found from
# the outline, the macros and the pins, and given here as the centre of
# its group:
#   capture1,3,4,5,7  under the boundary between ADC groups k-1 and k
#   channel0, 2       the outer end of each lower bank's channel
#   bank1, 3          over the middle of each upper bank's pin edge
#   lane0, 1          in the lane area between the bank pairs
#   output            beside the bottom centre pins, over hub Q
set spare_rows   3
set spare_height [expr {$spare_rows * $row_height}]
set spare_sites [dict create]
proc spare_site {name centre_x centre_y} {
  dict set ::spare_sites u_spare_$name [list [expr {$centre_x - $::spare_width / 2}] \
    [expr {$centre_y - $::spare_height / 2}] $::spare_width]
}
foreach k {1 3 4 5 7} {
  spare_site capture$k [expr {$k * $group_width}] [expr {$core_y1 - $spare_edge_gap}]
}
set bank_box(0) [[[ord::get_db_block] findInst [lindex $banks 0]] getBBox]
set bank_box(1) [[[ord::get_db_block] findInst [lindex $banks 1]] getBBox]
set bank_box(2) [[[ord::get_db_block] findInst [lindex $banks 2]] getBBox]
set bank_box(3) [[[ord::get_db_block] findInst [lindex $banks 3]] getBBox]
set channel_y [expr {($core_y0 + [ord::dbu_to_microns [$bank_box(0) yMin]] - $macro_halo) / 2}]
spare_site channel0 [expr {[ord::dbu_to_microns [$bank_box(0) xMin]] + $spare_width / 2 + 0.96}] $channel_y
spare_site channel2 [expr {[ord::dbu_to_microns [$bank_box(2) xMax]] - $spare_width / 2 - 0.96}] $channel_y
foreach bank {1 3} {
  set box $bank_box($bank)
  spare_site bank$bank [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo + $spare_height / 2 + $row_height}]
}
spare_site lane0 [expr {$spare_lane_x * $die_width}] [expr {$core_y0 + $spare_lane_y}]
spare_site lane1 [expr {(1.0 - $spare_lane_x) * $die_width}] [expr {$core_y0 + $spare_lane_y}]
set clock_pin [lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0]
set clock_x [ord::dbu_to_microns [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
spare_site output [expr {$clock_x + $spare_output_x}] [expr {$core_y0 + $spare_output_y}]
flow_place_spares $spare_sites $results/reports/spare_groups.tsv

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
# Done before the grid is built, and without the router's own scan
# commands, which it does not have.
flow_scan_swap $scan_map $scan_exclude scan_en

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
source $flow_dir/roc_partition/grid.tcl

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
flow_check_macros $macro_orientations
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

flow_save
flow_report floorplan
