# ---------------------------------------------------------------
# figures.tcl : timing of the joins, one stage and corner
# ---------------------------------------------------------------
# The results folder is named STAGE.CORNER, start or change. Nets and
# drivers come from the change stage's roles table; the change session
# compares itself with the start session of its corner.
source $::env(FLOW_DIR)/roc_top_burst/setup.tcl

lassign [split [file tail $results] .] stage corner
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set corner_libs [dict create $corner [dict get $corner_libs $corner]]
set database [dict get [dict create start $::env(START_DB) change $::env(BURST_DIR)/change/$block.odb] $stage]

set roles [dict create]
foreach row [burst_read_table $::env(BURST_DIR)/change/reports/roles.tsv] {
  dict set roles [dict get $row quarter] [dict get $row role] [dict get $row name]
}

set ::clock_tree_built 1
burst_load $database
set_propagated_clock [all_clocks]
eco_extract $results [list $corner $corner]
set scene [lindex [sta::scenes] 0]

# ---------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pattern {name} {
  return [string map {\[ \\\[ \] \\\]} [plain $name]]
}

proc pin_of {name} {
  set pin [get_pins -quiet [pattern $name]]
  if {$pin eq ""} {
    error "no pin $name in the timing graph"
  }
  return $pin
}

proc arrival {pin} {
  set value [get_property [pin_of $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no arrival at $pin"
  }
  return $value
}

proc slack_at {pin check} {
  set end [lindex [find_timing_paths -to [pin_of $pin] -path_delay $check] 0]
  if {$end eq ""} {
    return -
  }
  return [ns [$end slack]]
}

proc load_pf {net_name} {
  set net [get_nets [pattern $net_name]]
  return [format %.5f [expr {[$net capacitance $::scene max] * 1e12}]]
}

proc wire_pf {net_name} {
  set net [get_nets [pattern $net_name]]
  return [format %.5f [expr {[$net wire_capacitance $::scene max] * 1e12}]]
}

# rising input to rising output of a buffer, or clock to Q
proc driver_delay {driver input} {
  return [format %.4f [expr {[arrival $driver] - [arrival $input]}]]
}

proc driver_input {driver} {
  set inst [get_cells [pattern [lindex [split $driver /] 0]]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input"} {
      return [get_full_name $pin]
    }
  }
  error "no input pin on $driver"
}

# ---------------------------------------------------------------
# Figures a quarter
# ---------------------------------------------------------------
set figures {}
foreach quarter [lsort [dict keys $roles]] {
  set line  [dict get $roles $quarter line_register]
  set group u_spare_array$quarter
  set flop  $group.u_flop0

  foreach {name check} {setup max hold min} {
    lappend figures [list $quarter line_${name}_slack_ns [slack_at $line/D $check]]
  }
  foreach {name check} {recovery max removal min} {
    lappend figures [list $quarter line_${name}_slack_ns [slack_at $line/RESET_B $check]]
  }
  lappend figures [list $quarter line_clock_arrival_ns [format %.4f [arrival $line/CLK]]]
  lappend figures [list $quarter line_d_arrival_ns [format %.4f [arrival $line/D]]]

  foreach {role net_role} {decision_driver decision_net leaf_driver leaf_net reset_driver reset_net} {
    set driver [dict get $roles $quarter $role]
    set net    [dict get $roles $quarter $net_role]
    set label  [lindex [split $role _] 0]
    lappend figures [list $quarter ${label}_driver_delay_ns [driver_delay $driver [driver_input $driver]]]
    lappend figures [list $quarter ${label}_net_load_pf [load_pf $net]]
    lappend figures [list $quarter ${label}_net_wire_pf [wire_pf $net]]
    lappend figures [list $quarter ${label}_net_loads [burst_loads [burst_net $net]]]
    lappend figures [list $quarter ${label}_net_wire_um [format %.2f [burst_wire_um [burst_net $net]]]]
  }

  # the tail flop and the OR have no timed path before the change
  if {$stage eq "change"} {
    foreach {name pin check} [list setup $flop/D max hold $flop/D min recovery $flop/RESET_B max removal $flop/RESET_B min] {
      set value [slack_at $pin $check]
      if {$value eq "-"} {
        error "no $check path to $pin after the change"
      }
      lappend figures [list $quarter tail_${name}_slack_ns $value]
    }
    lappend figures [list $quarter tail_clock_arrival_ns [format %.4f [arrival $flop/CLK]]]
    lappend figures [list $quarter or_delay_ns [format %.4f [expr {[arrival $group.u_inv0/Y] - [arrival $group.u_nor0/A]}]]]
  } else {
    foreach name {tail_setup_slack_ns tail_hold_slack_ns tail_recovery_slack_ns tail_removal_slack_ns \
                  tail_clock_arrival_ns or_delay_ns} {
      lappend figures [list $quarter $name -]
    }
  }
}

lappend figures [list all design_setup_wns_ns [format %.4f [sta::worst_slack -max]]]
lappend figures [list all design_hold_wns_ns  [format %.4f [sta::worst_slack -min]]]

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set channel [open $results/figures.tsv w]
puts $channel "quarter\tfigure\tvalue"
foreach row $figures {
  puts $channel [join $row \t]
}
close $channel

set line0 [dict get $roles 0 line_register]
report_checks -to [pin_of $line0/D] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $results/line0_setup.rpt
report_checks -to [pin_of $line0/D] -path_delay min -fields {slew cap fanout} -digits 3 > $results/line0_hold.rpt

if {$stage eq "change"} {
  report_checks -to [pin_of u_spare_array0.u_flop0/D] -path_delay min -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $results/tail0_hold.rpt

  set reference [dict create]
  foreach row [burst_read_table [file dirname $results]/start.$corner/figures.tsv] {
    dict set reference [dict get $row quarter] [dict get $row figure] [dict get $row value]
  }
  set channel [open $results/compare.tsv w]
  puts $channel "corner\tquarter\tfigure\tstart\tchange\tdifference"
  foreach row $figures {
    lassign $row quarter figure value
    set before [dict get $reference $quarter $figure]
    set difference -
    if {[string is double -strict $before] && [string is double -strict $value]} {
      set difference [format %+.4f [expr {$value - $before}]]
    }
    puts $channel [join [list $corner $quarter $figure $before $value $difference] \t]
  }
  close $channel
}
