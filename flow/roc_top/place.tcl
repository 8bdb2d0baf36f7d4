# ---------------------------------------------------------------
# place.tcl : roc_top port buffers, bands, scan and placement
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

top_load_stage floorplan

set top [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDefUnits])}] }

set_routing_layers -signal $min_route_layer-$max_route_layer

# ---------------------------------------------------------------
# Floorplan geometry, read back from the database
# ---------------------------------------------------------------
set partitions {}
foreach name [flow_macros_of roc_partition] {
  lappend partitions [$top findInst $name]
}
set first_box    [[lindex $partitions 0] getBBox]
set last_box     [[lindex $partitions end] getBBox]
set partition_y0 [um [$first_box yMin]]
set partition_y1 [um [$first_box yMax]]
set core         [$top getCoreArea]
set core_y0      [um [$core yMin]]
set core_y1      [um [$core yMax]]

set core_site [[lindex [$top getRows] 0] getSite]
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]

# rows of each band that cells may use, {y0 y1}
set top_band_rows    [list [expr {$partition_y1 + $row_height}] $core_y1]
set bottom_band_rows [list $core_y0 [expr {$partition_y0 - $row_height}]]

# channel left of quarter Q; for quarter 0 the last 20 um of the left end
proc channel_centre {quarter} {
  set box [[lindex $::partitions $quarter] getBBox]
  if {$quarter == 0} {
    set next [[lindex $::partitions 1] getBBox]
    set channel [um [expr {[$next xMin] - [$box xMax]}]]
  } else {
    set previous [[lindex $::partitions [expr {$quarter - 1}]] getBBox]
    set channel [um [expr {[$box xMin] - [$previous xMax]}]]
  }
  return [expr {[um [$box xMin]] - $channel / 2}]
}

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
# Every switching port gets a buffer of its own, fixed in its band
# beside the pin, so that the partitions and the neighbouring blocks
# see one known driver and load on each port.

proc port_x {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax]} {
      return $row
    }
  }
  error "no row at ($x, $y)"
}

# Buffer between the port and the rest of its net, its centre at x in
# the row that starts at y. The port keeps its net and the cells move to
# a new one, so that a port that shares its net with other loads (a
# forwarded clock) still gets a buffer that serves the port alone.
proc buffer_port {name prefix x y} {
  set block   [ord::get_db_block]
  set net     [[$block findBTerm $name] getNet]
  set base    [string map {[ _ ] ""} $name]
  set master  [[ord::get_db] findMaster $::port_buffer]
  set inst    [odb::dbInst_create $block $master ${prefix}_$base]
  set new_net [odb::dbNet_create $block ${prefix}_${base}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new_net
  }
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
  } else {
    [$inst findITerm A] connect $new_net
    [$inst findITerm X] connect $net
  }

  set width [um [$master getWidth]]
  set x0 [expr {round(($x - $width / 2) / $::site_width) * $::site_width}]
  set row [row_at $x0 $y]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $x0] [dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

# ADC inputs in the lowest row of the top band, under their pins
set adc_y [lindex $top_band_rows 0]
set adc_buffers 0
foreach port [get_ports {adc_high[*] adc_low[*] adc_flag[*]}] {
  set name [get_full_name $port]
  buffer_port $name u_in [port_x $name] $adc_y
  incr adc_buffers
}

# array outputs in the top row of the channel left of their quarter
set control_y [expr {$partition_y1 - $row_height}]
foreach port [get_ports {array_ctl[*] clk_col_out[*]}] {
  set name [get_full_name $port]
  buffer_port $name u_out [port_x $name] $control_y
}

# lanes and their forwarded clocks in the lowest row of the bottom band
set lane_y [lindex $bottom_band_rows 0]
foreach port [get_ports {lane_data[*] clk_word_out[*]}] {
  set name [get_full_name $port]
  buffer_port $name u_out [port_x $name] $lane_y
}
global_connect
puts "port buffers: $adc_buffers ADC inputs, [llength [get_ports {array_ctl[*] clk_col_out[*]}]] array outputs,\
 [llength [get_ports {lane_data[*] clk_word_out[*]}]] lane outputs"

# ---------------------------------------------------------------
# Regions
# ---------------------------------------------------------------
# Fences keep the hubs under their partitions, the centre logic at the
# centre, the ring master in the left end and each quarter's array
# control registers at the top of the channel to its left. The placer
# keeps every other cell out of a fence, so the framer slices are left
# to their partition pins and lane buffers, which hold them under their
# partitions. Synthesis names only the registers, so each fence also
# takes the logic cells that feed its registers alone.

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# logic cells in the input cones of the given registers, up to other
# registers, ports and fixed cells
# The cone stops at clock pins, so that a hub's clock mux stays in the
# hub's fence and is not drawn to the registers that it clocks.
proc input_cone {registers} {
  set cone [dict create]
  set queue $registers
  while {[llength $queue] > 0} {
    set inst  [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[$source isFixed] || [is_register $source] || [dict exists $cone [$source getName]]} {
          continue
        }
        dict set cone [$source getName] $source
        lappend queue $source
      }
    }
  }
  return $cone
}

# registers by name pattern, with the logic that feeds only them
set fences [dict create]
proc fence {name x0 y0 x1 y1 patterns} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] && [flow_name_matches [$inst getName] $patterns]} {
      lappend registers $inst
    }
  }
  dict set ::fences $name [list $x0 $y0 $x1 $y1 $registers]
}

proc build_fences {} {
  set block [ord::get_db_block]
  set owners [dict create]
  dict for {name fence} $::fences {
    dict for {cell inst} [input_cone [lindex $fence 4]] {
      dict lappend owners $cell $name
    }
  }
  dict for {name fence} $::fences {
    lassign $fence x0 y0 x1 y1 registers
    if {[llength $registers] == 0} {
      puts "fence $name: no cells"
      continue
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst $registers {
      $group addInst $inst
      incr count
    }
    dict for {cell names} $owners {
      if {[lsort -unique $names] eq [list $name] && [$block findInst $cell] ni $registers} {
        $group addInst [$block findInst $cell]
        incr count
      }
    }
    puts [format "fence %-9s %4d named %5d cells  x %8.2f .. %8.2f  y %6.2f .. %6.2f" \
      $name [llength $registers] $count $x0 $x1 $y0 $y1]
  }
}

# Hubs sit under the clock pins of their partition in the top rows of
# the bottom band; hub 4 and the centre logic lie between quarters 1
# and 2, where the clk_core pin enters. Each hub holds its own stage of
# the reset pipeline: left free, timing at 160 MHz drew the stage of
# hub 0 half way along its 2.3 mm route, 421 um from any spare group.
set hub_width  60.0
set hub_height [expr {8 * $row_height}]
foreach inst $partitions {
  set quarter [regsub {^u_partition} [$inst getName] ""]
  set box [[$inst findITerm clk_core] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  fence hub$quarter [expr {$x - $hub_width / 2}] [expr {$partition_y0 - $row_height - $hub_height}] \
    [expr {$x + $hub_width / 2}] [expr {$partition_y0 - $row_height}] \
    [list u_hub$quarter.* "u_reset_tree.hub_stage_n*${quarter}*\\]*"]
}

set middle [um [[[$top findBTerm clk_core] getBBox] xMin]]
fence hub4 [expr {$middle - $hub_width / 2}] [expr {$partition_y0 - $row_height - $hub_height}] \
  [expr {$middle + $hub_width / 2}] [expr {$partition_y0 - $row_height}] \
  [list u_hub4.* "u_reset_tree.hub_stage_n*4*\\]*"]
set centre_width 600.0
fence centre [expr {$middle - $centre_width / 2}] $core_y0 \
  [expr {$middle + $centre_width / 2}] [expr {$partition_y0 - $row_height - $hub_height}] \
  {u_sequencer.* u_framer_control.* u_core_port.* u_reset_tree.u_core_sync.*}

set control_height 60.0
foreach inst $partitions {
  set quarter [regsub {^u_partition} [$inst getName] ""]
  set centre  [channel_centre $quarter]
  fence control$quarter [expr {$centre - 9.6}] [expr {$partition_y1 - $control_height}] \
    [expr {$centre + 9.6}] $partition_y1 [list u_array_control$quarter.*]
}
fence ring 0 $core_y0 [expr {[channel_centre 0] - 10.08}] $core_y1 \
  {u_ring_master.* u_ring_clock_mux.* u_reset_tree.u_ring_sync.*}
build_fences

# ---------------------------------------------------------------
# Scan, reset and ring port buffers
# ---------------------------------------------------------------
# Placed once the fences stand, so that each buffer joins the fence it
# lies in: the centre for the pins at the bottom centre, the ring
# master's for the ring pins on the left edge.
proc join_fence {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      if {[$fence xMin] <= [$box xMin] && [$box xMax] <= [$fence xMax] &&
          [$fence yMin] <= [$box yMin] && [$box yMax] <= [$fence yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return
      }
    }
  }
}

proc port_y {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each scan output leaves the tie of the synthesized netlist for the
# partition chain that it ends.
foreach quarter {0 1 2 3} {
  set partition [$top findInst u_partition$quarter]
  for {set part 0} {$part < $scan_chains_per_quarter} {incr part} {
    set chain [expr {$scan_chains_per_quarter * $quarter + $part}]
    flow_connect_output "scan_out\[$chain\]" [flow_pin_net $partition "scan_out\[$part\]" scan_chain_${chain}_out]
  }
}

set centre_ports [get_ports {rst_n test_mode scan_en scan_in[*] scan_out[*]}]
foreach port $centre_ports {
  set name [get_full_name $port]
  set prefix [expr {[string match scan_out* $name] ? "u_out" : "u_in"}]
  join_fence [buffer_port $name $prefix [port_x $name] $lane_y]
}

# one column a port, so that buffers in one row stay apart
set ring_column 0
foreach name {ring_rst_n ring_in ring_out} {
  set row_y [expr {$core_y0 + floor(([port_y $name] - $core_y0) / $row_height) * $row_height}]
  set x [expr {2.0 + 3.0 * $ring_column}]
  join_fence [buffer_port $name [expr {$name eq "ring_out" ? "u_out" : "u_in"}] $x $row_y]
  incr ring_column
}
global_connect
puts "port buffers: [llength $centre_ports] at the centre, 3 ring ports"

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# A first placement by wire length alone gives the flops the places by
# which the chains are stitched.
source $flow_dir/roc_top/scan.tcl
file mkdir $results/reports
global_placement -density 0.5
set scan_lengths [top_scan_stitch $scan_chains_per_quarter $results/reports/scan_chains.txt]
top_scan_check $scan_lengths
lassign [top_scan_enable_tree [[[$top findInst u_in_scan_en] findITerm X] getNet] $load_limit sg13g2_buf_4] \
  scan_enable_nets scan_enable_cells

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------
# The timing-driven placer would rebuild the scan enable tree as a
# chain of small buffers, so the tree is held while it runs.
set_dont_touch [get_nets $scan_enable_nets]
set_dont_touch [get_cells $scan_enable_cells]
global_placement -timing_driven -density 0.5
unset_dont_touch [get_nets $scan_enable_nets]
unset_dont_touch [get_cells $scan_enable_cells]
top_save_step global

# ---------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------
# Case analysis keeps repairs off the nets of test_mode and scan_en,
# which reach every hub and partition, so they are repaired with it
# lifted and the constraints are read again after.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_touch [get_cells [top_dividers]]
repair_design
unset_dont_touch [get_cells [top_dividers]]
flow_read_constraints
top_save_step repair

# ---------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------
detailed_placement
check_placement -verbose
top_scan_check $scan_lengths

estimate_parasitics -placement
flow_save
flow_report place
report_checks -path_delay max -corner slow -sort_by_slack -format full_clock_expanded -digits 3 \
  > $results/reports/setup_slow.rpt

# ---------------------------------------------------------------
# Band use
# ---------------------------------------------------------------
# cell area over row area in each part of the floorplan
proc band_of {x y} {
  if {$y < $::partition_y0} {
    return bottom_band
  }
  if {$y >= $::partition_y1} {
    return top_band
  }
  if {$x < [um [$::first_box xMin]]} {
    return left_end
  }
  if {$x >= [um [$::last_box xMax]]} {
    return right_end
  }
  return channels
}

set bands {bottom_band top_band left_end right_end channels}
foreach band $bands {
  set row_area($band) 0.0
  set cell_area($band) 0.0
}
foreach row [$top getRows] {
  set box [$row getBBox]
  set band [band_of [um [$box xMin]] [um [$box yMin]]]
  set row_area($band) [expr {$row_area($band) + [um [$box dx]] * [um [$box dy]]}]
}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set band [band_of [um [$box xMin]] [um [$box yMin]]]
  set cell_area($band) [expr {$cell_area($band) + [um [$box dx]] * [um [$box dy]]}]
}
set report [open $results/reports/bands.txt w]
puts $report [format "%-12s %12s %12s %8s" band row_um2 cell_um2 use_pct]
foreach band $bands {
  set use [expr {$row_area($band) > 0 ? 100.0 * $cell_area($band) / $row_area($band) : 0.0}]
  puts $report [format "%-12s %12.0f %12.0f %8.2f" $band $row_area($band) $cell_area($band) $use]
}
close $report
puts [exec cat $results/reports/bands.txt]
