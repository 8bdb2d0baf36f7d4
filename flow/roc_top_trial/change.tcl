# ---------------------------------------------------------------
# change.tcl : spare gates and flop joined in metal only
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top_trial/setup.tcl

set ::clock_tree_built 1
trial_load $::env(START_DB)
set_propagated_clock [all_clocks]
file mkdir $results/reports

set db_block [ord::get_db_block]

# ---------------------------------------------------------------
# Group and lane register
# ---------------------------------------------------------------
# The pair of a quarter 0 group and a slice 0 lane register whose
# outlines lie closest (gap in x plus gap in y).
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

set registers {}
foreach inst [$db_block getInsts] {
  if {[string match $trial_registers [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $registers] == 0} {
  error "no lane register matches $trial_registers"
}

set pairs {}
dict for {group insts} [flow_spare_groups] {
  if {![string match $trial_groups $group]} {
    continue
  }
  set group_box [flow_spare_box $insts]
  foreach {inst box} $registers {
    lappend pairs [list $group [$inst getName] [box_gap $group_box $box]]
  }
}
if {[llength $pairs] == 0} {
  error "no spare group matches $trial_groups"
}
set pairs [lsort -real -index 2 [lsort -dictionary -index 1 $pairs]]
lassign [lindex $pairs 0] group register gap

set channel [open $results/reports/nearest.tsv w]
puts $channel "group\tregister\tgap_um"
foreach pair [lrange $pairs 0 9] {
  puts $channel [format "%s\t%s\t%.2f" {*}$pair]
}
close $channel
puts [format "trial: %s with %s, %.2f um apart" $group $register $gap]

set lane  [trial_inst $register]
set inv0  [trial_inst $group.u_inv0]
set inv1  [trial_inst $group.u_inv1]
set flop  [trial_inst $group.u_flop0]
foreach {inst master} [list $inv0 sg13g2_inv_4 $inv1 sg13g2_inv_4 $flop sg13g2_sdfrbpq_1] {
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], the change expects $master"
  }
}

set d_net     [[$lane findITerm D] getNet]
set q_net     [[$lane findITerm Q] getNet]
set leaf_net  [[$lane findITerm CLK] getNet]
set reset_net [[$lane findITerm RESET_B] getNet]
if {[$leaf_net getSigType] ne "CLOCK"} {
  error "[$leaf_net getName] at $register/CLK is no clock net ([$leaf_net getSigType])"
}

# The inverters' open outputs have nets of their own in the group.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] trial_[string map {. _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}
set inverted_net [output_net $inv0 Y]
set restored_net [output_net $inv1 Y]

# pin, its net now, its net after the change
set joins [list \
  [list [$inv0 findITerm A]       [[$inv0 findITerm A] getNet]    $d_net] \
  [list [$inv1 findITerm A]       [[$inv1 findITerm A] getNet]    $inverted_net] \
  [list [$lane findITerm D]       $d_net                          $restored_net] \
  [list [$flop findITerm CLK]     [[$flop findITerm CLK] getNet]  $leaf_net] \
  [list [$flop findITerm RESET_B] [[$flop findITerm RESET_B] getNet] $reset_net] \
  [list [$flop findITerm D]       [[$flop findITerm D] getNet]    $q_net]]

# every spare input must come off one of its group's own tie nets
foreach join $joins {
  lassign $join iterm old new
  if {[[$iterm getInst] getName] ne $register && ![flow_spare_net_is_own $old $group]} {
    error "[trial_pin_name $iterm] is on [$old getName], not on a tie net of $group"
  }
}

# ---------------------------------------------------------------
# Before the change
# ---------------------------------------------------------------
set nets [dict create]
foreach join $joins {
  foreach net [lrange $join 1 2] {
    dict set nets [$net getName] [list [trial_loads $net] [trial_wire_um $net]]
  }
}
set snapshot [eco_snapshot]

# ---------------------------------------------------------------
# Joins
# ---------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-$max_route_layer 0.15
global_route -start_incremental

# The spare gates, ties and the groups' own nets are dont_touch, which
# blocks both the edit and the router's antenna cure. The flags come
# back after the route, so that a later repair stays off these cells.
set held {}
foreach object [concat [list $inv0 $inv1 $flop] [lmap name [dict keys $nets] {trial_net $name}]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

foreach join $joins {
  lassign $join iterm old new
  $iterm disconnect
  $iterm connect $new
}

set over {}
foreach name [dict keys $nets] {
  set loads [trial_loads [trial_net $name]]
  if {$loads > $trial_load_limit} {
    lappend over "$name $loads loads"
  }
}
if {[llength $over] > 0} {
  error "nets over $trial_load_limit loads after the joins:\n[join $over \n]"
}

set changes [eco_changed_cells $snapshot]
set touched [eco_touched_nets $snapshot $changes]
set destroyed [eco_destroy_wires $touched]
puts [format "trial: %d pins joined, %d nets touched, %d wires destroyed" [llength $joins] [llength $touched] $destroyed]
global_route -end_incremental

detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
# Base layers: no cell, fill included, added, removed, resized or
# moved by the edit or by the router's antenna cure.
set changes [eco_changed_cells $snapshot]
set moved {}
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    lappend moved "$kind $name"
  }
}
set markers [eco_route_markers $results/reports/route_drc.rpt]
eco_write_changes $results/reports/changes.txt $changes $touched $destroyed $markers
if {[llength $moved] > 0} {
  error "the change reached the base layers:\n[join [lrange $moved 0 19] \n]"
}

set unrouted {}
foreach name $touched {
  if {[[trial_net $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "touched nets without wires after the route: $unrouted"
}

flow_check_route_report $results/reports/route_drc.rpt
if {[check_antennas -report_file $results/reports/antenna.rpt] != 0} {
  error "antenna violations left, see $results/reports/antenna.rpt"
}

foreach object $held {
  $object setDoNotTouch 1
}

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set channel [open $results/reports/joins.tsv w]
puts $channel "pin\tnet_before\tnet_after\tdriver"
foreach join $joins {
  lassign $join iterm old new
  puts $channel [join [list [trial_pin_name $iterm] [$old getName] [$new getName] [trial_pin_name [trial_driver $new]]] \t]
}
close $channel

set channel [open $results/reports/nets.tsv w]
puts $channel "net\tloads_before\tloads_after\twire_um_before\twire_um_after"
foreach name [lsort [dict keys $nets]] {
  lassign [dict get $nets $name] loads wire
  set net [trial_net $name]
  puts $channel [format "%s\t%d\t%d\t%.2f\t%.2f" $name $loads [trial_loads $net] $wire [trial_wire_um $net]]
}
close $channel

# the roles that the timing figures look up
set channel [open $results/reports/roles.tsv w]
puts $channel "role\tname"
foreach {role name} [list group $group register $register gap_um [format %.2f $gap] \
    spare_flop [$flop getName] first_inverter [$inv0 getName] second_inverter [$inv1 getName] \
    d_driver [trial_pin_name [trial_driver $d_net]] leaf_net [$leaf_net getName] \
    leaf_driver [trial_pin_name [trial_driver $leaf_net]] reset_net [$reset_net getName] \
    reset_driver [trial_pin_name [trial_driver $reset_net]] q_net [$q_net getName]] {
  puts $channel "$role\t$name"
}
close $channel

puts [exec cat $results/reports/joins.tsv]
puts [exec cat $results/reports/nets.tsv]
flow_save
