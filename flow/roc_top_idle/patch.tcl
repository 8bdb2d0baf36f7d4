# ---------------------------------------------------------------
# patch.tcl : lane idle word gates into the routed roc_top
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top_idle/setup.tcl

set ::clock_tree_built 1
idle_load $::env(START_DB)
set_propagated_clock [all_clocks]
top_read_shift_mode
file mkdir $results/reports

set db_block   [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------
# Gate patch
# ---------------------------------------------------------------
# One row a lane register: the gate to replace, its new cells with
# pins and nets, and the gates that the change leaves dead.
set channel [open $::env(ECO_GATES) r]
set rows {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line] || [string match register\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "unread line in $::env(ECO_GATES): $line"
  }
  lappend rows $fields
}
close $channel
if {[llength $rows] == 0} {
  error "no rows in $::env(ECO_GATES)"
}

remove_fillers
set snapshot [eco_snapshot]
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-$max_route_layer 0.15
global_route -start_incremental

set index 0
set removed {}
foreach row $rows {
  lassign $row register old_name old_master new_cells dead
  set old [idle_find_inst $old_name]
  if {[[$old getMaster] getName] ne $old_master} {
    error "$old_name is a [[$old getMaster] getName], the patch expects $old_master"
  }
  set location [$old getLocation]
  set orient   [$old getOrient]
  set patch_net ""
  if {[string match *@new* $new_cells]} {
    set patch_net [odb::dbNet_create $db_block eco_idle_net_$index]
  }
  odb::dbInst_destroy $old
  lappend removed $old_name

  # each new cell at the old gate's place, legalized below
  set part 0
  foreach cell_text [split $new_cells ";"] {
    set words  [string trim $cell_text]
    set master [[ord::get_db] findMaster [lindex $words 0]]
    set inst   [odb::dbInst_create $db_block $master eco_idle_${index}_$part]
    foreach connection [lrange $words 1 end] {
      lassign [split $connection =] pin net_name
      set net [expr {$net_name eq "@new" ? $patch_net : [idle_find_net $net_name]}]
      [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr part
  }

  # gates left without loads, and their outputs
  if {$dead ne "-"} {
    foreach dead_name $dead {
      set inst [idle_find_inst $dead_name]
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      lappend removed $dead_name
      foreach net $outputs {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  incr index
}
global_connect
puts "patch: [llength $rows] registers, [llength $removed] cells removed"

# ---------------------------------------------------------------
# Placement and incremental route
# ---------------------------------------------------------------
# Every cell of the release stays locked where it is; only the new
# cells are legalized, near the gates that they replace.
set changes [eco_changed_cells $snapshot]
eco_legalize $changes
set changes [eco_changed_cells $snapshot]
if {[llength [dict get $changes moved]] > 0 || [llength [dict get $changes resized]] > 0} {
  error "cells of the release moved or changed: [dict get $changes moved] [dict get $changes resized]"
}
set touched   [eco_touched_nets $snapshot $changes]
set destroyed [eco_destroy_wires $touched]
puts [format "patch: %d cells added, %d removed; %d nets touched, %d wires destroyed" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength $touched] $destroyed]
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# Rerouted nets can break the antenna rule again; diodes and one more
# route mend them.
if {[check_antennas -report_file $results/reports/antenna_first.rpt] != 0} {
  repair_antennas
  check_placement -verbose
  detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}
detailed_route -check_only -output_drc $results/reports/route_check.rpt
set markers [eco_route_markers $results/reports/route_check.rpt]

# the figures count logic cells, not fill
set changes [eco_changed_cells $snapshot]
foreach kind {added removed} {
  dict set changes $kind [lmap name [dict get $changes $kind] {
    if {[string match FILLER_* $name]} continue
    set name
  }]
}
eco_write_changes $results/reports/changes.txt $changes $touched $destroyed $markers
puts "patch: router markers after the incremental route: $markers"
flow_check_route_report $results/reports/route_check.rpt
if {[check_antennas -report_file $results/reports/antenna.rpt] != 0} {
  error "antenna violations left, see $results/reports/antenna.rpt"
}

global_connect
flow_save

# places of the patch's cells, for the layout picture
set channel [open $results/reports/patch_cells.tsv w]
puts $channel "cell\tmaster\tx1_um\ty1_um\tx2_um\ty2_um"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name [dict get $changes added] {
  set inst [$db_block findInst $name]
  set box  [$inst getBBox]
  puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing
flow_report patch
top_report_scenes
