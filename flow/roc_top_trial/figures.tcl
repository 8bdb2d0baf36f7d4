# ---------------------------------------------------------------
# figures.tcl : timing of the joins, one stage and corner
# ---------------------------------------------------------------
# The results folder is named STAGE.CORNER, start or change. The
# roles (register, drivers, nets) come from the change stage's
# reports, and the change session compares itself with the start
# session of its corner.
source $::env(FLOW_DIR)/roc_top_trial/setup.tcl

lassign [split [file tail $results] .] stage corner
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set corner_libs [dict create $corner [dict get $corner_libs $corner]]
set database [dict get [dict create start $::env(START_DB) change $::env(TRIAL_DIR)/change/$block.odb] $stage]

set roles [dict create]
foreach row [trial_read_table $::env(TRIAL_DIR)/change/reports/roles.tsv] {
  dict set roles [dict get $row role] [dict get $row name]
}

set ::clock_tree_built 1
trial_load $database
set_propagated_clock [all_clocks]
eco_extract $results [list $corner $corner]
set scene [lindex [sta::scenes] 0]

# ---------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Names come as the database writes them (u_a\[7\]) or as timing
# reports print them (u_a[7]); both are looked up by the plain name.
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

# property arrivals and slews are in ns
proc arrival {pin} {
  set value [get_property [pin_of $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no arrival at $pin"
  }
  return $value
}

# worst path end at a pin, or "" where none is timed
proc worst_end {pin check args} {
  return [lindex [find_timing_paths -to [pin_of $pin] -path_delay $check {*}$args] 0]
}

proc slack_at {pin check} {
  set end [worst_end $pin $check]
  if {$end eq ""} {
    return -
  }
  return [ns [$end slack]]
}

# arrivals (s) along the path from the startpoint's cell, or port,
# to the pin, by plain pin name
proc path_pins {from pin check} {
  set source [get_ports -quiet [pattern $from]]
  if {$source eq ""} {
    set source [get_cells [pattern [lindex [split $from /] 0]]]
  }
  set end [lindex [find_timing_paths -from $source -to [pin_of $pin] -path_delay $check] 0]
  if {$end eq ""} {
    error "no $check path from $from to $pin"
  }
  set pins [dict create]
  foreach point [$end points] {
    dict set pins [get_full_name [$point pin]] [$point arrival]
  }
  return $pins
}

proc point_arrival {pins name} {
  set name [plain $name]
  if {![dict exists $pins $name]} {
    error "$name is not on the path"
  }
  return [dict get $pins $name]
}

proc load_pf {net_name} {
  set net [get_nets [pattern $net_name]]
  return [format %.5f [expr {[$net capacitance $::scene max] * 1e12}]]
}

proc wire_pf {net_name} {
  set net [get_nets [pattern $net_name]]
  return [format %.5f [expr {[$net wire_capacitance $::scene max] * 1e12}]]
}

proc driver_input {driver} {
  return "[lindex [split $driver /] 0]/A"
}

# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------
set register [dict get $roles register]
set flop     [dict get $roles spare_flop]
set figures  {}

# The D path of the start's worst setup and hold ends, taken again
# from the same startpoint after the change.
set reference [dict create]
if {$stage eq "change"} {
  foreach row [trial_read_table [file dirname $results]/start.$corner/figures.tsv] {
    dict set reference [dict get $row figure] [dict get $row value]
  }
}
foreach {check label} {max setup min hold} {
  if {$stage eq "start"} {
    set end [worst_end $register/D $check]
    if {$end eq ""} {
      error "no $check path to $register/D"
    }
    set from [get_full_name [$end startpoint]]
  } else {
    set from [dict get $reference lane_d_${label}_startpoint]
  }
  set pins [path_pins $from $register/D $check]
  lappend figures lane_d_${label}_startpoint $from
  lappend figures lane_d_${label}_arrival_ns [ns [point_arrival $pins $register/D]]
  if {$check eq "max"} {
    set driver [dict get $roles d_driver]
    set inputs [lmap name [dict keys $pins] {
      expr {[string match [plain [lindex [split $driver /] 0]]/* $name] && $name ne [plain $driver] ? $name : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "the D path passes $driver through [llength $inputs] inputs"
    }
    lappend figures d_driver_delay_ns [ns [expr {[point_arrival $pins $driver] - [point_arrival $pins [lindex $inputs 0]]}]]
    if {$stage eq "change"} {
      point_arrival $pins [dict get $roles first_inverter]/Y
      set second [dict get $roles second_inverter]
      lappend figures inverters_delay_ns [ns [expr {[point_arrival $pins $second/Y] - [point_arrival $pins $driver]}]]
    } else {
      lappend figures inverters_delay_ns -
    }
  }
}

set d_net [get_full_name [get_nets -of_objects [pin_of [dict get $roles d_driver]]]]
lappend figures d_net_load_pf [load_pf $d_net]
lappend figures lane_setup_slack_ns [slack_at $register/D max]
lappend figures lane_hold_slack_ns  [slack_at $register/D min]
lappend figures lane_recovery_slack_ns [slack_at $register/RESET_B max]
lappend figures lane_removal_slack_ns  [slack_at $register/RESET_B min]
lappend figures lane_clock_arrival_ns [format %.4f [arrival $register/CLK]]

# drivers that take one more load: the clock leaf and reset buffers
# (rising input to rising output) and the lane register's clock to Q
foreach {name driver net} [list leaf [dict get $roles leaf_driver] [dict get $roles leaf_net] \
                                reset [dict get $roles reset_driver] [dict get $roles reset_net] \
                                lane_q $register/Q [dict get $roles q_net]] {
  set input [expr {$name eq "lane_q" ? "$register/CLK" : [driver_input $driver]}]
  lappend figures ${name}_driver_delay_ns [format %.4f [expr {[arrival $driver] - [arrival $input]}]]
  lappend figures ${name}_driver_slew_ns  [format %.4f [get_property [pin_of $driver] slew_max_rise]]
  lappend figures ${name}_net_load_pf [load_pf $net]
  lappend figures ${name}_net_wire_pf [wire_pf $net]
  lappend figures ${name}_net_loads [trial_loads [trial_net $net]]
}

# the spare flop has no timed end before the change
foreach {figure pin check} [list spare_setup_slack_ns $flop/D max spare_hold_slack_ns $flop/D min \
                                 spare_recovery_slack_ns $flop/RESET_B max spare_removal_slack_ns $flop/RESET_B min] {
  set value [slack_at $pin $check]
  if {$stage eq "change" && $value eq "-"} {
    error "no $check path to $pin after the change"
  }
  lappend figures $figure $value
}
if {$stage eq "change"} {
  lappend figures spare_clock_arrival_ns [format %.4f [arrival $flop/CLK]]
} else {
  lappend figures spare_clock_arrival_ns -
}

lappend figures design_setup_wns_ns [format %.4f [sta::worst_slack -max]]
lappend figures design_hold_wns_ns  [format %.4f [sta::worst_slack -min]]

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
set channel [open $results/figures.tsv w]
puts $channel "figure\tvalue"
foreach {figure value} $figures {
  puts $channel "$figure\t$value"
}
close $channel

report_checks -to [pin_of $register/D] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $results/lane_setup.rpt
report_checks -to [pin_of $register/D] -path_delay min -fields {slew cap fanout} -digits 3 > $results/lane_hold.rpt
if {$stage eq "change"} {
  report_checks -to [pin_of $flop/D] -path_delay min -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $results/spare_hold.rpt
  report_checks -to [pin_of $flop/RESET_B] -path_delay max -fields {slew cap fanout} -digits 3 > $results/spare_recovery.rpt

  set channel [open $results/compare.tsv w]
  puts $channel "corner\tfigure\tstart\tchange\tdifference"
  foreach {figure value} $figures {
    set before [dict get $reference $figure]
    set difference -
    if {[string is double -strict $before] && [string is double -strict $value]} {
      set difference [format %+.4f [expr {$value - $before}]]
    }
    puts $channel [join [list $corner $figure $before $value $difference] \t]
  }
  close $channel
  puts [exec cat $results/compare.tsv]
}
