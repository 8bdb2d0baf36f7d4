# ---------------------------------------------------------------
# floorplan.tcl : roc_top outline, partitions, pins, scan and grid
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

flow_read_kit
read_verilog $netlist
link_design $block
flow_read_constraints

set top  [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ---------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------
set partitions {}
foreach name [flow_macros_of roc_partition] {
  lappend partitions [$top findInst $name]
}
if {[llength $partitions] != 4} {
  error "expected four roc_partition instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set core_site $found
  }
}
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
# All sizes are whole sites and rows, so that partition pins, tracks
# and rows share one grid.
#
# Left end, 167 sites (80.16 um): the ring master over the full height
# (60 um wide) and, along its right side, the 20 um column of quarter
# 0's array control registers and output buffers.
#
# Channels, 42 sites (20.16 um, at most 25 um): one array control column
# each (six registers on clk_col and seven output buffers), beside a
# pair of supply straps.
#
# Right end, 40 sites (19.20 um): one pair of supply straps beside the
# last partition. With partitions of 1,615 um the outline is 8:1.
#
# Bottom band, 24 rows (90.72 um): under each partition its hub and its
# framer slice (four CRC units, 64 lane register bits, 64 lane buffers
# and 64 delay cells), and the centre logic between quarters 1 and 2.
# The first placement filled about a quarter of these rows, which
# leaves room for the clock trunk, the delay cells, hold repair and the
# buses that run along the block.
#
# Top band, 4 rows (15.12 um): the row on the die edge and the row on
# the partitions hold no cells (see below); the two between take one
# input buffer above each ADC pin, 208 a partition, which need about
# half of one row.
set left_end      [expr {167 * $site_width}]
set channel       [expr {42 * $site_width}]
set right_end     [expr {40 * $site_width}]
set bottom_band   [expr {24 * $row_height}]
set top_band      [expr {4 * $row_height}]
set channel_limit 25.0

# Rails are centred on the row edges, so the rows on the die's top and
# bottom edges are kept free; each band counts that row and the one
# next to the partitions among its rows.
set edge_margin   $row_height

if {$channel > $channel_limit} {
  error "channel of $channel um is over $channel_limit um"
}

set partition_rows [expr {int(ceil($partition_height / $row_height - 1e-6))}]
set partition_span [expr {$partition_rows * $row_height}]
set partition_y    $bottom_band
set top_band_y     [expr {$partition_y + $partition_span}]
set die_width  [expr {$left_end + 4 * $partition_width + 3 * $channel + $right_end}]
set die_height [expr {$top_band_y + $top_band}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]] \
  -site $site

puts [format "outline %.2f x %.2f um, aspect %.2f" $die_width $die_height \
  [expr {$die_width / $die_height}]]

# ---------------------------------------------------------------
# Partition placement
# ---------------------------------------------------------------
# Quarter 0 on the left, ADC pins facing the top edge.
set partition_x {}
foreach inst $partitions {
  set quarter [regsub {^u_partition} [$inst getName] ""]
  set x [expr {$left_end + $quarter * ($partition_width + $channel)}]
  lappend partition_x $x
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x [expr {2 * $site_width}] -halo_width_y 0

# The partition obstructs Metal1 up to its edge, so the rows that touch
# its top or bottom edge are taken out over it, together with their
# half-rails; they stay in the channels and at the ends. (cut_rows with
# any vertical halo removed every row of the top band.)
proc trim_rows_beside {partitions halo_x} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach inst $partitions {
      set edge [$inst getBBox]
      if {[$box yMin] != [$edge yMax] && [$box yMax] != [$edge yMin]} {
        continue
      }
      if {[$box xMax] <= [$edge xMin] || [$box xMin] >= [$edge xMax]} {
        continue
      }
      lappend spans [list [expr {[$edge xMin] - $halo_x}] [expr {[$edge xMax] + $halo_x}]]
    }
    if {[llength $spans] == 0} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set orient [$row getOrient]
    set name   [$row getName]
    set y      [$box yMin]
    set x      [$box xMin]
    set x_end  [$box xMax]
    odb::dbRow_destroy $row
    set piece 0
    foreach span [lsort -integer -index 0 $spans] {
      set count [expr {([lindex $span 0] - $x) / $pitch}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $count $pitch
        incr piece
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    set count [expr {($x_end - $x) / $pitch}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $count $pitch
    }
  }
}
trim_rows_beside $partitions [expr {2 * [$core_site getWidth]}]

# ---------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------
# Metal1 to Metal5 on the cell grid (0.48 x 0.42), so that pins of the
# cells and of the partitions lie on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set pin_length 1.0
set pin_width  0.20

proc pin_at_top {name x} {
  place_pin -pin_name $name -layer $::pin_layer_vertical \
    -location [list $x [expr {$::die_height - $::pin_length / 2}]] \
    -pin_size [list $::pin_width $::pin_length]
}

proc pin_at_bottom {name x} {
  place_pin -pin_name $name -layer $::pin_layer_vertical \
    -location [list $x [expr {$::pin_length / 2}]] \
    -pin_size [list $::pin_width $::pin_length]
}

proc pin_at_left {name y} {
  place_pin -pin_name $name -layer $::pin_layer_horizontal \
    -location [list [expr {$::pin_length / 2}] $y] \
    -pin_size [list $::pin_length $::pin_width]
}

proc bit_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

# ADC inputs, each straight above the partition pin that it feeds
set adc_pins 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match adc_* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      pin_at_top [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      incr adc_pins
    }
  }
}
if {$adc_pins != 832} {
  error "placed $adc_pins ADC pins, expected 832"
}

# Array control lines and forwarded clk_col, centred in the channel
# left of their quarter with the clock in the middle
set control_pitch 2.40
foreach port [get_ports {array_ctl[*]}] {
  set name    [get_full_name $port]
  set quarter [expr {[bit_index $name] / 6}]
  set line    [expr {[bit_index $name] % 6}]
  set slot    [expr {$line < 3 ? $line - 3 : $line - 2}]
  set centre  [expr {[lindex $partition_x $quarter] - $channel / 2}]
  pin_at_top $name [expr {$centre + $slot * $control_pitch}]
}
foreach port [get_ports {clk_col_out[*]}] {
  set name    [get_full_name $port]
  set quarter [bit_index $name]
  pin_at_top $name [expr {[lindex $partition_x $quarter] - $channel / 2}]
}

# Lanes 4Q to 4Q+3 under the centre of partition Q, with clk_word_out[Q]
# in the middle of its 64 bits
set lane_pitch 4.80
foreach port [get_ports {lane_data[*]}] {
  set name    [get_full_name $port]
  set quarter [expr {[bit_index $name] / 64}]
  set bit     [expr {[bit_index $name] % 64}]
  set slot    [expr {$bit < 32 ? $bit - 32 : $bit - 31}]
  set centre  [expr {[lindex $partition_x $quarter] + $partition_width / 2}]
  pin_at_bottom $name [expr {$centre + $slot * $lane_pitch}]
}
foreach port [get_ports {clk_word_out[*]}] {
  set name    [get_full_name $port]
  set quarter [bit_index $name]
  pin_at_bottom $name [expr {[lindex $partition_x $quarter] + $partition_width / 2}]
}

# Core clock, reset and scan at the centre of the partition row, which
# is the root of the balanced hub trunk; clk_core in the middle
set centre_x [expr {([lindex $partition_x 1] + $partition_width + [lindex $partition_x 2]) / 2}]
set centre_pitch 2.40
set centre_pins {}
foreach port [get_ports {scan_in[*]}] { lappend centre_pins [get_full_name $port] }
lappend centre_pins test_mode scan_en rst_n clk_core
foreach port [get_ports {scan_out[*]}] { lappend centre_pins [get_full_name $port] }
set first [expr {$centre_x - [lsearch $centre_pins clk_core] * $centre_pitch}]
foreach name $centre_pins {
  pin_at_bottom $name $first
  set first [expr {$first + $centre_pitch}]
}

# Ring at the left end, at mid-height
set ring_pitch 2.52
set ring_y [expr {$die_height / 2 - 1.5 * $ring_pitch}]
foreach name {clk_ring ring_rst_n ring_in ring_out} {
  pin_at_left $name $ring_y
  set ring_y [expr {$ring_y + $ring_pitch}]
}

set unplaced 0
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Sites as the specification derives them (section 8), each the centre
# of its group, found from the partitions and the pins:
#   q<Q>_left, _centre, _right  along quarter Q's framer slice and lane
#                               registers, under its partition
#   centre_left, centre, _right the hub, row sequencer, core port and
#                               framer control at the centre
#   array<Q>                    in the column left of quarter Q, under its
#                               array control registers (one cell a row)
#   ring_low, ring_high         in the left end, beside the ring master
set spare_rows   3
set spare_sites [dict create]
proc spare_site {name centre_x centre_y width rows} {
  dict set ::spare_sites u_spare_$name [list [expr {$centre_x - $width / 2}] \
    [expr {$centre_y - $rows * $::row_height / 2}] $width]
}
set band_y [expr {$edge_margin + $spare_band_y}]
foreach quarter {0 1 2 3} {
  set middle [expr {[lindex $partition_x $quarter] + $partition_width / 2}]
  foreach side {left centre right} offset [list [expr {-$spare_slice_x}] 0.0 $spare_slice_x] {
    spare_site q${quarter}_$side [expr {$middle + $offset}] $band_y $spare_width $spare_rows
  }
  set column_x [expr {[lindex $partition_x $quarter] - $channel / 2}]
  spare_site array$quarter $column_x [expr {$top_band_y - $spare_column_gap - $spare_column_rows * $row_height / 2}] \
    $spare_column_width $spare_column_rows
}
foreach side {centre_left centre centre_right} offset $spare_centre_x {
  spare_site $side [expr {$centre_x + $offset}] $band_y $spare_width $spare_rows
}
foreach side {ring_low ring_high} fraction $spare_ring_y {
  spare_site $side [expr {$spare_ring_x + $spare_width / 2}] [expr {$fraction * $die_height}] $spare_width $spare_rows
}
flow_place_spares $spare_sites $results/reports/spare_groups.tsv

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------
# Swapped before the supply grid is built, as in the partition; the
# chains are stitched after the first placement.
flow_scan_swap $scan_map $scan_exclude scan_en
puts "divider registers: [llength [top_dividers]]"

# ---------------------------------------------------------------
# Supply grid
# ---------------------------------------------------------------
source $flow_dir/roc_top/pdn.tcl

flow_save
