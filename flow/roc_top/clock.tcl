# ---------------------------------------------------------------
# clock.tcl : roc_top clock trunk, hub taps and tree
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

top_load_stage place

set top [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDefUnits])}] }

set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ---------------------------------------------------------------
# Cells
# ---------------------------------------------------------------
set trunk_buffer  sg13g2_buf_8
set pin_buffer    sg13g2_buf_8
set leaf_buffer   sg13g2_buf_4
set lane_delay    sg13g2_dlygate4sd3_1
set tree_buffers  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# longest trunk wire between two buffers
set trunk_segment 350.0

# one load under Liberty's limit of 8, which binds clock nets too, so
# that a metal-only change can add a spare flop to any leaf
set max_fanout $load_limit

# ---------------------------------------------------------------
# Floorplan geometry
# ---------------------------------------------------------------
set partitions {}
foreach name [flow_macros_of roc_partition] {
  lappend partitions [$top findInst $name]
}
set partition_y0 [um [[[lindex $partitions 0] getBBox] yMin]]
set core_y0      [um [[$top getCoreArea] yMin]]
set core_site    [[lindex [$top getRows] 0] getSite]
set site_width   [um [$core_site getWidth]]
set row_height   [um [$core_site getHeight]]

proc pin_centre {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# hub Q sits under the clock pins of partition Q, hub 4 over the clk_core pin
set root_x [lindex [pin_centre [lindex [[$top findBTerm clk_core] getBPins] 0]] 0]
foreach inst $partitions {
  set quarter [regsub {^u_partition} [$inst getName] ""]
  set hub_x($quarter) [lindex [pin_centre [$inst findITerm clk_core]] 0]
}
set hub_x(4) $root_x

# Rows of the band: the trunk runs in the middle, the hub taps sit in
# the lowest row of the hub fences and the lane delay cells just above
# the lane buffers.
set hub_row_y   [expr {$partition_y0 - 9 * $row_height}]
set trunk_y     [expr {$core_y0 + 11 * $row_height}]
set lane_cell_y [expr {$core_y0 + $row_height}]

# ---------------------------------------------------------------
# Cell and net helpers
# ---------------------------------------------------------------
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax]} {
      return $row
    }
  }
  error "no row at ($x, $y)"
}

# fence group whose box holds the point, or NULL
proc fence_at {x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax] && [$box yMin] <= [dbu $y] && [dbu $y] < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# new cell centred at x in the row that starts at y; the legalizer
# settles the overlaps later
proc new_cell {master_name name x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set width  [um [$master getWidth]]
  set x0     [expr {round(($x - $width / 2) / $::site_width) * $::site_width}]
  set row    [row_at $x0 $y]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $x0] [dbu $y]
  $inst setPlacementStatus PLACED
  set group [fence_at $x $y]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

# buffer from net_in to a new net, returned
proc new_buffer {master_name name x y net_in} {
  set inst [new_cell $master_name $name $x $y]
  set net_out [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  return $net_out
}

proc move_iterms {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# cell put in front of one input pin, beside its instance
proc cell_ahead {iterm master_name name} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set ahead [new_cell $master_name $name [um $x] [um $y]]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$ahead findITerm A] connect [$iterm getNet]
  [$ahead findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  return $ahead
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# hub nearest to x
proc nearest_hub {x} {
  set best 4
  foreach hub {0 1 2 3 4} {
    if {abs($x - $::hub_x($hub)) < abs($x - $::hub_x($best))} {
      set best $hub
    }
  }
  return $best
}

# ---------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------
# late rising arrival of clock at a pin or port in scene, from the
# clk_core pin
proc arrival {name clock scene} {
  set object [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 $object}
  if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no arrival of $clock at $name in $scene:\n$text"
  }
  return $late
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------
# Buffers at most trunk_segment apart, evenly spaced from x0 to x1 on
# row y; the last one may stand elsewhere (a hub tap). Returns the net
# of the last buffer.
proc trunk_chain {net name x0 x1 y {last_y ""}} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::trunk_segment - 1e-6)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y_here [expr {$step == $count && $last_y ne "" ? $last_y : $y}]
    set net [new_buffer $::trunk_buffer ${name}_$step $x $y_here $net]
  }
  return $net
}

set core_net   [[$top findBTerm clk_core] getNet]
set core_loads [$core_net getITerms]
set root_net   [new_buffer $trunk_buffer clock_root $root_x $trunk_y $core_net]

# The trunk forks twice, at the midpoints between hubs 0 and 1 and
# between hubs 2 and 3, so that the four outer taps lie at one distance
# from the root. The way to hub 4 beside the root runs out along the
# band and back, as long as the others, so that all five taps keep
# together at every corner.
set left_x  [expr {($hub_x(0) + $hub_x(1)) / 2}]
set right_x [expr {($hub_x(2) + $hub_x(3)) / 2}]
set left_net  [trunk_chain $root_net clock_trunk_left  $root_x $left_x  $trunk_y]
set right_net [trunk_chain $root_net clock_trunk_right $root_x $right_x $trunk_y]
set tap_net(0) [trunk_chain $left_net  clock_trunk_hub0 $left_x  $hub_x(0) $trunk_y $hub_row_y]
set tap_net(1) [trunk_chain $left_net  clock_trunk_hub1 $left_x  $hub_x(1) $trunk_y $hub_row_y]
set tap_net(2) [trunk_chain $right_net clock_trunk_hub2 $right_x $hub_x(2) $trunk_y $hub_row_y]
set tap_net(3) [trunk_chain $right_net clock_trunk_hub3 $right_x $hub_x(3) $trunk_y $hub_row_y]
set loop_x     [expr {$root_x + ($root_x - $left_x + $left_x - $hub_x(0)) / 2}]
set loop_net   [trunk_chain $root_net clock_trunk_loop $root_x $loop_x [expr {$trunk_y + 2 * $row_height}]]
set tap_net(4) [trunk_chain $loop_net clock_trunk_hub4 $loop_x $hub_x(4) [expr {$trunk_y - 2 * $row_height}] $hub_row_y]

# ---------------------------------------------------------------
# Hub taps and branches
# ---------------------------------------------------------------
# On the tap: the hub's dividers, its last reset stage and the test
# inputs of its clock muxes. Behind the tap, each clock of the hub
# splits into a pin branch, one buffer to the partition's clock pin,
# and a leaf branch, one buffer ahead of the tree to the hub's own
# registers of that clock. A forwarded clock whose port buffer stands
# far from the hub (clk_col_out, at the top of the channel) gets a
# buffer of its own, so that the long wire does not slow the mux.
set pin_y  [expr {$hub_row_y + 7 * $row_height}]
set port_reach 100.0
set leaf_y [expr {$hub_row_y + $row_height}]

set hub_loads    [dict create]
set core_pins    [dict create]
set core_leaves  [dict create]
foreach iterm $core_loads {
  set inst [$iterm getInst]
  set name [$inst getName]
  # The clock run register goes on the hub's leaf branch: the tap has
  # no load to spare, and its paths to the dividers and gates have
  # nearly a period of slack.
  if {[regexp {^u_hub([0-4])\.clock_run} $name -> hub]} {
    dict lappend core_leaves $hub $iterm
  } elseif {[regexp {^u_hub([0-4])\.} $name -> hub]} {
    dict lappend hub_loads $hub $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    dict set core_pins [regsub {^u_partition} $name ""] $iterm
  } else {
    lassign [pin_centre $iterm] x y
    dict lappend core_leaves [nearest_hub $x] $iterm
  }
}
dict for {hub iterms} $hub_loads {
  move_iterms $iterms $tap_net($hub)
}

set branches [dict create]

proc branch {kind clock hub source_net iterms} {
  if {[llength $iterms] == 0} {
    return
  }
  set master [expr {$kind eq "leaf" ? $::leaf_buffer : $::pin_buffer}]
  set y      [expr {$kind eq "leaf" ? $::leaf_y : $::pin_y}]
  set name   clock_${clock}_${kind}_$hub
  set net    [new_buffer $master $name $::hub_x($hub) $y $source_net]
  move_iterms $iterms $net
  dict set ::branches $name [dict create buffer [[output_iterm $net] getInst] net $net \
    sinks [lmap iterm $iterms {iterm_name $iterm}] clock $clock hub $hub kind $kind]
}

# Hub Q's partition gates stand where its pin buffers stood, a row
# below them: each takes the tap or the mux output, and the pin buffer
# follows it to the partition's clock pin. Hub 4 has no partition.
set gate_y [expr {$pin_y - $row_height}]

proc partition_gate {hub clock} {
  return [[ord::get_db_block] findInst u_hub$hub.g_partition.u_${clock}_gate.u_gate]
}

proc place_gate {gate hub offset} {
  set width [um [[$gate getMaster] getWidth]]
  set x0 [expr {round(($::hub_x($hub) + $offset - $width / 2) / $::site_width) * $::site_width}]
  set row [row_at $x0 $::gate_y]
  $gate setOrient [$row getOrient]
  $gate setLocation [dbu $x0] [dbu $::gate_y]
  $gate setPlacementStatus PLACED
}

# the partition's clock pin behind a hub gate
proc gate_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

foreach hub {0 1 2 3 4} {
  if {[dict exists $core_pins $hub]} {
    error "partition pin of hub $hub on the ungated clk_core"
  }
  set gate [partition_gate $hub core]
  if {$gate ne "NULL"} {
    place_gate $gate $hub -6.0
    branch pin core $hub [[$gate findITerm GCLK] getNet] [gate_pins $gate]
  }
  if {[dict exists $core_leaves $hub]} {
    branch leaf core $hub $tap_net($hub) [dict get $core_leaves $hub]
  }
  foreach clock {word col} offset {0.0 6.0} {
    set mux_out [[$top findInst u_hub$hub.u_${clock}_mux.u_mux] findITerm X]
    set net [$mux_out getNet]
    set pins {}
    set ports {}
    set leaves {}
    set gate [partition_gate $hub $clock]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$iterm eq $mux_out || $inst eq $gate} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        error "partition pin of hub $hub on the ungated clk_$clock"
      } elseif {[string match u_out_clk_* [$inst getName]]} {
        lappend ports $iterm
      } else {
        lappend leaves $iterm
      }
    }
    if {$gate ne "NULL"} {
      place_gate $gate $hub $offset
      branch pin $clock $hub [[$gate findITerm GCLK] getNet] [gate_pins $gate]
    }
    branch leaf $clock $hub $net $leaves
    foreach iterm $ports {
      lassign [pin_centre $iterm] x y
      if {$y - $hub_row_y > $port_reach} {
        branch port $clock $hub $net [list $iterm]
      }
    }
  }
}

# ---------------------------------------------------------------
# Lane delay cells
# ---------------------------------------------------------------
# One delay cell ahead of each lane buffer, in the row above it. With
# clk_word_out leaving the hub ahead of the lane registers' clock, it
# holds the lanes 1.0 ns past the forwarded edge at the fast corner.
set lane_cells {}
foreach port [get_ports {lane_data[*]}] {
  set bterm  [$top findBTerm [get_full_name $port]]
  set buffer [[output_iterm [$bterm getNet]] getInst]
  lassign [$buffer getLocation] x y
  set input  [$buffer findITerm A]
  set name   lane_delay_[string map {[ _ ] ""} [get_full_name $port]]
  set cell   [new_cell $lane_delay $name [expr {[um $x] + 1.0}] $lane_cell_y]
  set net    [odb::dbNet_create $top ${name}_net]
  [$cell findITerm A] connect [$input getNet]
  [$cell findITerm X] connect $net
  $input disconnect
  $input connect $net
  lappend lane_cells $name
}
puts "lane delay cells: [llength $lane_cells]"

global_connect
detailed_placement

# ---------------------------------------------------------------
# Trunk balance
# ---------------------------------------------------------------
# What is left between hub 4 and the outer taps, each seen at the hub's
# divider, is made up with small buffers ahead of the hub 4 tap.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tap_arrival {hub scene} {
  return [arrival "u_hub$hub.u_word_divider.u_flop/CLK" clk_core $scene]
}

# delay cells from the slowest that fits the gap: {cell slow delay}
set pads {{sg13g2_dlygate4sd3_1 0.62} {sg13g2_dlygate4sd2_1 0.36} {sg13g2_dlygate4sd1_1 0.28} {sg13g2_buf_2 0.12}}
set pad_tolerance 0.06

proc pad_for {gap {pads ""}} {
  if {$pads eq ""} {
    set pads $::pads
  }
  foreach pad $pads {
    if {$gap >= [lindex $pad 1] - $::pad_tolerance} {
      return [lindex $pad 0]
    }
  }
  return ""
}

set pad_count 0
proc pad_ahead {buffer master} {
  incr ::pad_count
  cell_ahead [$buffer findITerm A] $master clock_pad_$::pad_count
}

set trunk_pads {{sg13g2_buf_1 0.13}}
for {set round 0} {$round < 16} {incr round} {
  set outer [mean [lmap hub {0 1 2 3} {tap_arrival $hub slow}]]
  set gap [expr {$outer - [tap_arrival 4 slow]}]
  set master [pad_for $gap $trunk_pads]
  puts [format "trunk round %d: outer taps %.3f ns, hub 4 %.3f short" $round $outer $gap]
  if {$master eq ""} {
    break
  }
  pad_ahead [[output_iterm $tap_net(4)] getInst] $master
  estimate_parasitics -placement
}
foreach hub {0 1 2 3 4} {
  puts [format "tap %d: %.3f ns slow, %.3f ns fast" $hub [tap_arrival $hub slow] [tap_arrival $hub fast]]
}

# ---------------------------------------------------------------
# Test inputs of the hub muxes
# ---------------------------------------------------------------
# In operation a divided clock leaves its hub one divider clock-to-output
# after the tap, and the pin branches are padded against that. In the
# shift mode the mux passes the tap itself, which put the partitions'
# clk_word and clk_col pins 0.43 ns (slow) and 0.18 ns (fast) ahead of
# their clk_core pin. Each mux's test input therefore takes a delay that
# matches its own divider's clock-to-output at both corners, chosen
# from the chains below by the larger of the two errors.
set test_delays {
  {sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1}
  {sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  {sg13g2_dlygate4sd2_1 sg13g2_buf_2}
  {sg13g2_buf_1 sg13g2_dlygate4sd2_1}
  {sg13g2_buf_2 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
  {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1}
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
}

# each mux's test input and the divider register that feeds its other input
set test_inputs {}
foreach pin [get_pins -quiet {u_hub*.u_word_mux.u_mux/A1 u_hub*.u_col_mux.u_mux/A1}] {
  set name   [get_full_name $pin]
  set mux    [$top findInst [file dirname $name]]
  set iterm  [$mux findITerm A1]
  set driver [output_iterm [[$mux findITerm A0] getNet]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_dfrbp_1"} {
    error "$name: the mux's other input does not come from a divider register"
  }
  lappend test_inputs [list $iterm [$driver getInst] [$iterm getNet]]
}
if {[llength $test_inputs] != 10} {
  error "expected ten hub mux test inputs, found [llength $test_inputs]"
}

proc test_delay_name {iterm} {
  return clock_test_delay_[string map {. _} [[$iterm getInst] getName]]
}

# chain of masters from the tap to the test input; returns its cells
proc test_delay_build {iterm masters} {
  set cells {}
  set base [test_delay_name $iterm]
  set sink $iterm
  set position [llength $masters]
  foreach master [lreverse $masters] {
    set cell [cell_ahead $sink $master ${base}_$position]
    set cells [linsert $cells 0 $cell]
    set sink [$cell findITerm A]
    incr position -1
  }
  return $cells
}

proc test_delay_remove {iterm tap cells} {
  $iterm disconnect
  $iterm connect $tap
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# error of the test input against the divider output, rising, per corner
proc test_delay_error {iterm divider scene} {
  set input [iterm_name $iterm]
  set output "[$divider getName]/Q"
  return [expr {[arrival $input clk_core $scene] - [arrival $output clk_core $scene]}]
}

set test_choice [dict create]
foreach masters $test_delays {
  set built {}
  foreach entry $test_inputs {
    lassign $entry iterm divider tap
    lappend built [test_delay_build $iterm $masters]
  }
  estimate_parasitics -placement
  foreach entry $test_inputs cells $built {
    lassign $entry iterm divider tap
    set name  [iterm_name $iterm]
    set slow  [test_delay_error $iterm $divider slow]
    set fast  [test_delay_error $iterm $divider fast]
    set worst [expr {max(abs($slow), abs($fast))}]
    if {![dict exists $test_choice $name] || $worst < [lindex [dict get $test_choice $name] 0]} {
      dict set test_choice $name [list $worst $masters $slow $fast]
    }
    test_delay_remove $iterm $tap $cells
  }
}

foreach entry $test_inputs {
  lassign $entry iterm divider tap
  lassign [dict get $test_choice [iterm_name $iterm]] worst masters
  test_delay_build $iterm $masters
}
global_connect
detailed_placement
estimate_parasitics -placement

# The chain replaces the mux pin on the tap, so the tap keeps its
# fanout; its load and edge are checked all the same.
set tap_slew_limit 0.15
foreach entry $test_inputs {
  lassign $entry iterm divider tap
  set loads [expr {[llength [$tap getITerms]] - 1}]
  set slew  [get_property [get_pins [iterm_name [$divider findITerm CLK]]] slew_max]
  if {$loads > $max_fanout || $slew > $tap_slew_limit} {
    error [format "tap %s: %d loads, slew %.3f ns" [$tap getName] $loads $slew]
  }
  lassign [dict get $test_choice [iterm_name $iterm]] worst masters
  puts [format "test input %-26s %-44s slow %+.3f ns, fast %+.3f ns, tap %d loads %.3f ns" \
    [iterm_name $iterm] [join $masters +] [test_delay_error $iterm $divider slow] \
    [test_delay_error $iterm $divider fast] $loads $slew]
}

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# Only the leaf branches and the ring clock get trees; the trunk, the
# taps and the pin branches stay as built.
set ring_net [[[$top findInst u_ring_clock_mux.u_mux] findITerm X] getNet]
set tree_nets [list [$ring_net getName]]
dict for {name branch} $branches {
  if {[dict get $branch kind] eq "leaf"} {
    lappend tree_nets [[dict get $branch net] getName]
  }
}
# The tree builder leaves the nets behind the group gates as they are,
# and counts the delay behind a gate when it places the gate in the
# tree. Each gate's net therefore gets its buffers first: one level,
# seven registers or fewer a buffer, and a second level where a gate
# would drive more than seven of them.
proc split_loads {net name} {
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [list [lindex [pin_centre $iterm] 0] [iterm_name $iterm]] : [continue]}
  }]
  if {[llength $loads] <= $::max_fanout} {
    return 0
  }
  set loads  [lsort -real -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($::max_fanout)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last  [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set pins  [lmap load [lrange $loads $first $last] {get_pins [lindex $load 1]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name ${name}_$group -net_name ${name}_${group}_net
  }
  return $groups
}
set gate_buffers 0
foreach inst [$top getInsts] {
  if {![string match sg13g2_*gcp_* [[$inst getMaster] getName]] || [string match u_hub*.g_partition.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set level 0
  while {[set added [split_loads $net clock_gate_${gate_buffers}_$level]] > 0} {
    incr gate_buffers $added
    incr level
  }
}
puts "group gate buffers: $gate_buffers"
estimate_parasitics -placement

clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -sink_clustering_size $max_fanout \
  -apply_ndr none

# The tree builder keeps the fanout limit at the leaves only. A wider
# net of the tree is split by position into groups of seven or fewer, each behind a buffer of its own, so that all its loads keep
# one depth.
set split_count 0
foreach inst [$top getInsts] {
  if {![regexp {^(clkbuf|clock_)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [list [lindex [pin_centre $iterm] 0] [iterm_name $iterm]] : [continue]}
  }]
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set loads  [lsort -real -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last  [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set pins  [lmap load [lrange $loads $first $last] {get_pins [lindex $load 1]}]
    incr split_count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name clock_split_$split_count -net_name clock_split_${split_count}_net
  }
}
puts "split clock buffers: $split_count"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------
# The partition's own tree delay, as its slow view gives it at the clock
# pins for an edge of pin_slew. A view from the placed partition has no
# tree yet and gives 0; the specification's budget for the partition
# tree then stands in.
set partition_tree_budget 1.6
set pin_slew 0.1

proc table_at {index_list value_list x} {
  set index  [split $index_list ,]
  set values [split $value_list ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $x} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc view_tree_delay {lib_file} {
  set text [read [set file [open $lib_file r]]]
  close $file
  set delay 0.0
  foreach pin {clk_core clk_word clk_col} {
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    set block [string range $text $start $end]
    if {![regexp {max_clock_tree_path;.*?cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]+)"} $block -> template values]} {
      continue
    }
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]+)"} $text -> index
    set delay [expr {max($delay, [table_at $index $values $::pin_slew])}]
  }
  return $delay
}
set partition_tree [view_tree_delay [lindex [dict get $corner_libs slow] end]]
if {$partition_tree <= 0.0} {
  set partition_tree $partition_tree_budget
}
puts [format "partition tree: %.3f ns" $partition_tree]

proc branch_clock {branch} {
  set clock [dict get $branch clock]
  return [expr {$clock eq "core" ? "clk_core" : "clk_${clock}_[dict get $branch hub]"}]
}

# mean arrival at the branch's registers or partition pin
proc branch_arrival {branch scene} {
  set clock [branch_clock $branch]
  set times {}
  foreach sink [dict get $branch sinks] {
    if {[dict get $branch kind] eq "pin" || [string match */CLK $sink]} {
      lappend times [arrival $sink $clock $scene]
    } elseif {$sink eq "u_ring_clock_mux.u_mux/A1"} {
      lappend times [expr {[arrival $sink $clock $scene] + [dict get $::ring_tree $scene]}]
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [mean $times]
}

# In the shift mode the ring registers take clk_core through the ring
# mux, which counts with the delay of the ring tree behind it.
set ring_tree [dict create]
foreach scene {slow fast} {
  set times [lmap pin [get_pins -of_objects [all_registers -clock clk_ring] -filter "name == CLK"] {
    arrival [get_full_name $pin] clk_ring $scene
  }]
  dict set ring_tree $scene [expr {[mean $times] - [arrival u_ring_clock_mux.u_mux/A0 clk_ring $scene]}]
}
puts [format "ring tree: %.3f ns" [dict get $ring_tree slow]]

# ---------------------------------------------------------------
# Group gates
# ---------------------------------------------------------------
# A group gate stands among the leaves of its branch, so the registers
# behind it come a gate and a tree later than the branch's own. Each
# gate is moved up its branch's tree, one level at a time, while its
# registers stay more than gate_lift_tolerance later than the branch's
# other registers; a tree buffer left without loads goes. The branch
# then counts the gate's registers in place of the gate.
set gate_lift_tolerance 0.10

proc is_gate {inst} {
  return [string match sg13g2_*gcp_* [[$inst getMaster] getName]]
}

# clock pins of the registers behind a gate, through the tree's buffers
proc gated_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins [iterm_name $iterm]
      }
    }
  }
  return $pins
}

# name of the branch whose net lies above a clock pin, or ""
proc branch_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    dict for {name branch} $::branches {
      if {[dict get $branch net] eq $net} {
        return $name
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the branch's registers that no gate stands in front of
proc branch_registers {branch} {
  set pins {}
  foreach sink [dict get $branch sinks] {
    if {[string match */CLK $sink] && ![is_gate [[ord::get_db_block] findInst [file dirname $sink]]]} {
      lappend pins $sink
    }
  }
  return $pins
}

# removes a tree buffer that drives nothing, and any above it left so
proc drop_idle_buffer {net} {
  while {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
    set driver [output_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|clock_split)} [[$driver getInst] getName]]} {
      return
    }
    set inst  [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

set lifted 0
foreach gate [$top getInsts] {
  if {![is_gate $gate] || [string match u_hub*.g_partition.* [$gate getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set name [branch_above $clock_pin]
  if {$name eq ""} {
    error "group gate [$gate getName] lies under no branch"
  }
  set branch [dict get $branches $name]
  set clock  [branch_clock $branch]
  set own    [branch_registers $branch]
  set target [mean [lmap pin $own {arrival $pin $clock slow}]]
  set behind [gated_registers $gate]
  while {1} {
    set late [expr {[mean [lmap pin $behind {arrival $pin $clock slow}]] - $target}]
    set net  [$clock_pin getNet]
    if {$late <= $gate_lift_tolerance || $net eq [dict get $branch net]} {
      break
    }
    set above [[[output_iterm $net] getInst] findITerm A]
    $clock_pin disconnect
    $clock_pin connect [$above getNet]
    drop_idle_buffer $net
    estimate_parasitics -placement
    incr lifted
  }
  puts [format "group gate %s: %d registers %+.3f ns from %s's %d" [$gate getName] [llength $behind] $late $name [llength $own]]
  dict set branches $name sinks [concat [lsearch -all -inline -not -exact [dict get $branch sinks] [iterm_name $clock_pin]] $behind]
}
puts "group gates lifted: $lifted levels"

# Leaf branches are padded to the partition's registers, a tree delay
# behind the partitions' clock pins, and pin branches to one arrival for
# every clock pin. The forwarded clk_word_out leaves its hub straight
# from the mux; the registers are set at least lane_offset behind it, so
# that the one delay cell on each lane bit holds the lanes past the
# forwarded edge. About 1.8 ns would do on nominal delays; with the 5%
# derates on the clock paths that the two do not share, 2.0 ns leaves
# the lanes their hold at the fast corner without further cells.
# The targets are set once, from the branches as built.
set lane_offset 2.0
proc branch_arrivals {scene} {
  set arrivals [dict create]
  dict for {name branch} $::branches {
    dict set arrivals $name [branch_arrival $branch $scene]
  }
  return $arrivals
}

set arrivals   [branch_arrivals slow]
set pin_target [dict create]
dict for {name branch} $branches {
  set time [dict get $arrivals $name]
  puts [format "  %-24s %s" $name $time]
  if {[dict get $branch kind] eq "pin"} {
    set hub [dict get $branch hub]
    if {![dict exists $pin_target $hub] || $time > [dict get $pin_target $hub]} {
      dict set pin_target $hub $time
    }
  }
}
set forwarded [tcl::mathfunc::max {*}[lmap quarter {0 1 2 3} {
  arrival "clk_word_out\[$quarter\]" clk_word_out$quarter slow
}]]
set register_target [expr {max([tcl::mathfunc::max {*}[dict values $pin_target]] + $partition_tree,
                                 $forwarded + $lane_offset)}]
dict for {name branch} $branches {
  set time [dict get $arrivals $name]
  if {[dict get $branch kind] eq "leaf" && $time ne ""} {
    set register_target [expr {max($register_target, $time)}]
  }
}
dict for {hub time} $pin_target {
  dict set pin_target $hub [expr {$register_target - $partition_tree}]
}
puts [format "registers at %.3f ns, partition pins at %.3f ns" $register_target \
  [expr {$register_target - $partition_tree}]]

for {set round 0} {$round < 12} {incr round} {
  set padded 0
  dict for {name branch} $branches {
    set time [dict get $arrivals $name]
    if {$time eq ""} {
      continue
    }
    switch [dict get $branch kind] {
      pin     { set target [dict get $pin_target [dict get $branch hub]] }
      leaf    { set target $register_target }
      default { continue }
    }
    set master [pad_for [expr {$target - $time}]]
    if {$master ne ""} {
      pad_ahead [dict get $branch buffer] $master
      incr padded
    }
  }
  puts "branch round $round: $padded pads"
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [branch_arrivals slow]
}

# ---------------------------------------------------------------
# Pin trim
# ---------------------------------------------------------------
# With the smallest pad at 0.12 ns, a partition's three pins can end
# up to 0.06 ns apart, and every crossing inside it sees that as skew.
# Each hub's pin buffers are then resized to the sizes that bring its
# pins closest together. A word or col pin moves by about 0.01 ns a
# size, the core pin, with ten times the load, by 0.04 ns to buf_4.
set pin_sizes [dict create \
  core {sg13g2_buf_8 sg13g2_buf_4} \
  word {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
  col  {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}]

proc pin_branches {hub} {
  set names {}
  dict for {name branch} $::branches {
    if {[dict get $branch kind] eq "pin" && [dict get $branch hub] == $hub} {
      lappend names $name
    }
  }
  return $names
}

proc resize {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc combinations {lists} {
  set result {{}}
  foreach list $lists {
    set longer {}
    foreach prefix $result {
      foreach item $list {
        lappend longer [concat $prefix [list $item]]
      }
    }
    set result $longer
  }
  return $result
}

# arrival of every pin branch at every size, one size for all at a time
set pin_times [dict create]
for {set size 0} {$size < 3} {incr size} {
  set trial {}
  dict for {name branch} $branches {
    set sizes [dict get $pin_sizes [dict get $branch clock]]
    if {[dict get $branch kind] eq "pin" && $size < [llength $sizes]} {
      resize [dict get $branch buffer] [lindex $sizes $size]
      lappend trial $name [lindex $sizes $size]
    }
  }
  estimate_parasitics -placement
  foreach {name master} $trial {
    dict set pin_times $name $master [branch_arrival [dict get $branches $name] slow]
  }
}

foreach hub {0 1 2 3 4} {
  set names [pin_branches $hub]
  if {[llength $names] < 2} {
    continue
  }
  set best {}
  foreach combo [combinations [lmap name $names {dict keys [dict get $pin_times $name]}]] {
    set times  [lmap name $names master $combo {dict get $pin_times $name $master}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$best eq ""} {
      set untrimmed $spread
    }
    if {$best eq "" || $spread < [lindex $best 0] - 0.002} {
      set best [list $spread $combo]
    }
  }
  foreach name $names master [lindex $best 1] {
    resize [dict get $branches $name buffer] $master
  }
  puts [format "pins of hub %d: %.3f ns apart, %.3f untrimmed, %s" $hub [lindex $best 0] $untrimmed \
    [join [lindex $best 1] " "]]
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------
file mkdir $results/reports
set report [open $results/reports/clock_arrivals.txt w]
puts $report [format "partition tree %.3f ns, registers aimed at %.3f ns (slow), %.3f ns behind clk_word_out" \
  $partition_tree $register_target [expr {$register_target - $forwarded}]]
puts $report [format "%-6s %-22s %8s" scene point arrival_ns]
foreach scene {slow fast} {
  foreach hub {0 1 2 3 4} {
    puts $report [format "%-6s %-22s %8.3f" $scene tap_$hub [tap_arrival $hub $scene]]
  }
  dict for {name branch} $branches {
    set time [branch_arrival $branch $scene]
    if {$time ne ""} {
      puts $report [format "%-6s %-22s %8.3f" $scene $name $time]
    }
  }
  foreach quarter {0 1 2 3} {
    foreach clock {word col} {
      set time [arrival "clk_${clock}_out\[$quarter\]" clk_${clock}_out$quarter $scene]
      puts $report [format "%-6s %-22s %8.3f" $scene clk_${clock}_out$quarter $time]
    }
  }
}
close $report
puts [exec cat $results/reports/clock_arrivals.txt]

set held [top_dividers]
foreach inst [$top getInsts] {
  if {[regexp {^(clock_|lane_delay_)} [$inst getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch $held
top_save_step tree

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
# The scan budgets count from the registers' mean clock once the tree
# stands, so the constraints are read again, with the other modes.
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
top_read_other_modes
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05 -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_save
flow_report clock
top_report_scenes
