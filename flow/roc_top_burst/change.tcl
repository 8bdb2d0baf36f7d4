# ---------------------------------------------------------------
# change.tcl : BURST tail joined from spare cells, metal only
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top_burst/setup.tcl

set ::clock_tree_built 1
burst_load $::env(START_DB)
set_propagated_clock [all_clocks]
file mkdir $results/reports

set db_block [ord::get_db_block]

# ---------------------------------------------------------------
# Line registers and spare cells
# ---------------------------------------------------------------
# The BURST register of a quarter is found from its port, through the
# output buffer.
proc line_register {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 3} {incr step} {
    set driver [burst_driver $net]
    set inst [$driver getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      error "$port_name: [$inst getName] is neither a register nor a buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "$port_name: no register within three cells"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] burst_[string map {. _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

set joins {}
set used {}
set roles {}
foreach quarter $burst_quarters {
  set port  "array_ctl\[[expr {6 * $quarter + 5}]\]"
  set line  [line_register $port]
  set group u_spare_array$quarter
  set flop  [burst_inst $group.u_flop0]
  set nor   [burst_inst $group.u_nor0]
  set inv   [burst_inst $group.u_inv0]
  foreach {inst master} [list $flop sg13g2_sdfrbpq_1 $nor sg13g2_nor2_2 $inv sg13g2_inv_4] {
    if {[[$inst getMaster] getName] ne $master} {
      error "[$inst getName] is a [[$inst getMaster] getName], the change expects $master"
    }
    lappend used [$inst getName]
  }

  set decision_net [[$line findITerm D] getNet]
  set leaf_net     [[$line findITerm CLK] getNet]
  set reset_net    [[$line findITerm RESET_B] getNet]
  if {[$leaf_net getSigType] ne "CLOCK"} {
    error "[$leaf_net getName] at [$line getName]/CLK is no clock net"
  }
  set tail_net [output_net $flop Q]
  set idle_net [output_net $nor Y]
  set next_net [output_net $inv Y]

  # pin, its net now, its net after the change
  lappend joins \
    [list [$flop findITerm CLK]     [[$flop findITerm CLK] getNet]     $leaf_net] \
    [list [$flop findITerm RESET_B] [[$flop findITerm RESET_B] getNet] $reset_net] \
    [list [$flop findITerm D]       [[$flop findITerm D] getNet]       $decision_net] \
    [list [$nor findITerm A]        [[$nor findITerm A] getNet]        $decision_net] \
    [list [$nor findITerm B]        [[$nor findITerm B] getNet]        $tail_net] \
    [list [$inv findITerm A]        [[$inv findITerm A] getNet]        $idle_net] \
    [list [$line findITerm D]       $decision_net                      $next_net]

  foreach {role name} [list line_register [$line getName] decision_net [$decision_net getName] \
      decision_driver [burst_pin_name [burst_driver $decision_net]] leaf_net [$leaf_net getName] \
      leaf_driver [burst_pin_name [burst_driver $leaf_net]] reset_net [$reset_net getName] \
      reset_driver [burst_pin_name [burst_driver $reset_net]] tail_net [$tail_net getName] \
      idle_net [$idle_net getName] next_net [$next_net getName]] {
    lappend roles [list $quarter $role $name]
  }

  # every spare input must leave a tie net of its own group
  foreach join [lrange $joins end-6 end-1] {
    lassign $join iterm old new
    if {![flow_spare_net_is_own $old $group]} {
      error "[burst_pin_name $iterm] is on [$old getName], not on a tie net of $group"
    }
  }
}

if {[lsort $used] ne [burst_used_spares]} {
  error "the change uses [lsort $used], the list names [burst_used_spares]"
}

# ---------------------------------------------------------------
# Before the change
# ---------------------------------------------------------------
set nets [dict create]
foreach join $joins {
  foreach net [lrange $join 1 2] {
    dict set nets [$net getName] [list [burst_loads $net] [burst_wire_um $net]]
  }
}
set snapshot [eco_snapshot]

# ---------------------------------------------------------------
# Joins
# ---------------------------------------------------------------
set route_top [top_setting BURST_TOP_LAYER $max_route_layer]
set_routing_layers -signal $min_route_layer-$route_top
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
global_route -start_incremental

# The spare gates, ties and the groups' own nets are dont_touch, which
# blocks the edit. The flags come back after the route.
set held {}
foreach object [concat [lmap name $used {burst_inst $name}] [lmap name [dict keys $nets] {burst_net $name}]] {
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
  set loads [burst_loads [burst_net $name]]
  if {$loads > $burst_load_limit} {
    lappend over "$name $loads loads"
  }
}
if {[llength $over] > 0} {
  error "nets over $burst_load_limit loads after the joins:\n[join $over \n]"
}

set changes [eco_changed_cells $snapshot]
set touched [eco_touched_nets $snapshot $changes]
set destroyed [eco_destroy_wires $touched]
puts [format "burst: %d pins joined, %d nets touched, %d wires destroyed" [llength $joins] [llength $touched] $destroyed]
global_route -end_incremental

detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $route_top -verbose 1

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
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
  if {[[burst_net $name] getWire] eq "NULL"} {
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
  puts $channel [join [list [burst_pin_name $iterm] [$old getName] [$new getName] [burst_pin_name [burst_driver $new]]] \t]
}
close $channel

set channel [open $results/reports/nets.tsv w]
puts $channel "net\tloads_before\tloads_after\twire_um_before\twire_um_after"
foreach name [lsort [dict keys $nets]] {
  lassign [dict get $nets $name] loads wire
  set net [burst_net $name]
  puts $channel [format "%s\t%d\t%d\t%.2f\t%.2f" $name $loads [burst_loads $net] $wire [burst_wire_um $net]]
}
close $channel

set channel [open $results/reports/roles.tsv w]
puts $channel "quarter\trole\tname"
foreach role $roles {
  puts $channel [join $role \t]
}
close $channel

# outlines of the used cells and line registers, for the picture
set channel [open $results/reports/cells.tsv w]
puts $channel "cell\tmaster\tx1_um\ty1_um\tx2_um\ty2_um"
foreach row $roles {
  lassign $row quarter role name
  if {$role eq "line_register"} {
    lappend used $name
  }
}
foreach name $used {
  set inst [burst_inst $name]
  set box [$inst getBBox]
  puts $channel [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $channel

puts [exec cat $results/reports/joins.tsv]
puts [exec cat $results/reports/nets.tsv]
flow_save
