# ---------------------------------------------------------------
# reset_network.tcl : partition reset distribution as built
# ---------------------------------------------------------------
foreach name {LEVEL MODE CORNER LIBS NETLISTS SPEF SDC TREE_BUILT OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
  set $name $::env($name)
}

# Reset window by mode: shortest delay at the fast corner, longest at
# the slow corner, from the port's input delay to the reset pins.
set windows {func {1.42 6.88} func160 {1.42 5.99}}
if {![dict exists $windows $MODE]} {
  puts "Error: no reset window for mode $MODE"
  exit 1
}
lassign [dict get $windows $MODE] window_shortest window_longest
if {$CORNER ni {slow fast}} {
  puts "Error: corner $CORNER is neither slow nor fast"
  exit 1
}
set reset_port rst_n

# ===============================================================
# Design
# ===============================================================
if {[llength $SPEF] != 1} {
  puts "Error: one SPEF is needed, not '$SPEF'"
  exit 1
}
foreach file [concat $LIBS $NETLISTS $SPEF $SDC] {
  if {![file isfile $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}

foreach lib $LIBS {
  read_liberty $lib
}
foreach netlist $NETLISTS {
  read_verilog $netlist
}
link_design $LEVEL
read_spef $SPEF

set ::clock_tree_built $TREE_BUILT
read_sdc -echo $SDC
if {$TREE_BUILT} {
  set_propagated_clock [all_clocks]
}

# ===============================================================
# Trace
# ===============================================================
# Forward from the port through every combinational cell with one
# output; RESET_B and SET_B pins end the trace, any other load is
# listed apart.
if {[llength [get_ports -quiet $reset_port]] != 1 || [llength [get_nets -quiet $reset_port]] != 1} {
  puts "Error: no port and net $reset_port in $LEVEL"
  exit 1
}
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
}

set cell_types [dict create]
set ends [dict create]
set other_loads {}
set visited [dict create]
set trunk {}
set frontier [list [list [get_nets $reset_port] 0 0]]
while {[llength $frontier] > 0} {
  set next {}
  set level_cells {}
  foreach entry $frontier {
    lassign $entry net depth inversions
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name in {RESET_B SET_B} && [dict exists $registers $cell_name]} {
        dict set ends [get_full_name $pin] [list $depth $inversions $cell_name]
        continue
      }
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[dict exists $registers $cell_name] || [llength $outputs] != 1} {
        lappend other_loads "[get_full_name $pin] ($ref)"
        continue
      }
      if {[dict exists $visited $cell_name]} {
        puts "Error: $cell_name is reached twice from $reset_port"
        exit 1
      }
      dict set visited $cell_name 1
      dict incr cell_types $ref
      lappend level_cells [list $cell_name [get_full_name $outputs]]
      set inverted [expr {$inversions + [string match sg13g2_inv_* $ref]}]
      lappend next [list [get_nets -of_objects $outputs] [expr {$depth + 1}] $inverted]
    }
  }
  # the trunk is the run of single cells from the port
  if {[llength $level_cells] == 1 && [llength $trunk] == [dict size $visited] - 1} {
    lappend trunk [lindex $level_cells 0]
  }
  set frontier $next
}
if {[dict size $ends] == 0} {
  puts "Error: no RESET_B or SET_B pin is reached from $reset_port"
  exit 1
}
foreach {pin record} $ends {
  if {[lindex $record 1] % 2} {
    puts "Error: $pin is reached through an odd number of inverters"
    exit 1
  }
}

# ===============================================================
# Delays and checks
# ===============================================================
# Delays are taken from the arrival at the port, its input delay, to
# the release at each pin, with the derates of the constraints.
set path_ends [find_timing_paths -from [get_ports $reset_port] -path_delay min_max \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set shortest {}
set longest {}
set recovery {}
set removal {}
set trunk_out [lindex $trunk end 1]
set trunk_delays {}
foreach path_end $path_ends {
  set end [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $ends $end]} {
    continue
  }
  set role [$path_end check_role]
  set points [get_property $path_end points]
  set port_arrival [get_property [lindex $points 0] arrival]
  set delay [expr {[get_property [lindex $points end] arrival] - $port_arrival}]
  set slack [get_property $path_end slack]
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq $trunk_out} {
      dict set trunk_delays $role [expr {[get_property $point arrival] - $port_arrival}]
    }
  }
  if {$role eq "recovery"} {
    dict set recovery $end $slack
    dict set longest $end $delay
  } elseif {$role eq "removal"} {
    dict set removal $end $slack
    dict set shortest $end $delay
  }
}
foreach end [dict keys $ends] {
  if {![dict exists $recovery $end] || ![dict exists $removal $end]} {
    puts "Error: $end has no recovery or no removal path from $reset_port"
    exit 1
  }
}

proc extreme {values which} {
  set best ""
  foreach {key value} $values {
    if {$best eq "" || ($which eq "min" && $value < [lindex $best 1]) || ($which eq "max" && $value > [lindex $best 1])} {
      set best [list $key $value]
    }
  }
  return $best
}

set depths [dict create]
foreach {pin record} $ends {
  dict incr depths [lindex $record 0]
}
set depth_list [lsort -integer [dict keys $depths]]

# clock arrivals at the reset registers
set clock_early {}
set clock_late {}
foreach {pin record} $ends {
  set clock_pin [dict get $registers [lindex $record 2]]
  dict set clock_early [get_full_name $clock_pin] [get_property $clock_pin arrival_min_rise]
  dict set clock_late [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
}

# ===============================================================
# Output
# ===============================================================
lassign [extreme $shortest min] shortest_pin shortest_delay
lassign [extreme $longest max] longest_pin longest_delay
lassign [extreme $recovery min] recovery_pin recovery_slack
lassign [extreme $removal min] removal_pin removal_slack

set lines {}
lappend lines "Reset distribution from $reset_port, $LEVEL, mode $MODE, $CORNER corner"
lappend lines "Delays in ns from the port's input delay to the release at the pin, with the derates of the constraints."
lappend lines ""
lappend lines "# ---------------------------------------------------------------"
lappend lines "# Cells"
lappend lines "# ---------------------------------------------------------------"
set kinds [dict create]
foreach ref [lsort [dict keys $cell_types]] {
  if {[string match sg13g2_dlygate* $ref]} {
    set kind delay
  } elseif {[string match sg13g2_buf_* $ref]} {
    set kind buffer
  } elseif {[string match sg13g2_inv_* $ref]} {
    set kind inverter
  } else {
    set kind other
  }
  dict incr kinds $kind [dict get $cell_types $ref]
  lappend lines [format "%-24s %-9s %5d" $ref $kind [dict get $cell_types $ref]]
}
foreach kind {delay buffer inverter other} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  lappend lines [format "%-24s %-9s %5d" "total" $kind $count]
}
lappend lines [format "%-24s %-9s %5d" "total" "all" [dict size $visited]]
set pin_kinds {RESET_B 0 SET_B 0}
foreach pin [dict keys $ends] {
  dict incr pin_kinds [lindex [split $pin /] end]
}
foreach {kind count} $pin_kinds {
  lappend lines [format "%-24s %-9s %5d" "reset pins" $kind $count]
}
lappend lines [format "%-24s %-9s %5d" "other loads" "" [llength $other_loads]]
foreach load $other_loads {
  lappend lines "  $load"
}

lappend lines ""
lappend lines "# ---------------------------------------------------------------"
lappend lines "# Structure"
lappend lines "# ---------------------------------------------------------------"
set trunk_types {}
foreach cell $trunk {
  lappend trunk_types [get_property [get_cells [lindex $cell 0]] ref_name]
}
lappend lines [format "%-36s %d cells: %s" "trunk from the port" [llength $trunk] [join $trunk_types " "]]
foreach role {removal recovery} label {"trunk delay, shortest" "trunk delay, longest"} {
  if {[llength $trunk] == 0} {
    break
  }
  if {![dict exists $trunk_delays $role]} {
    puts "Error: no $role path through the trunk's end $trunk_out"
    exit 1
  }
  lappend lines [format "%-36s %8.3f" $label [dict get $trunk_delays $role]]
}
lappend lines [format "%-36s %d to %d" "depth in cells, min to max" [lindex $depth_list 0] [lindex $depth_list end]]
foreach depth $depth_list {
  lappend lines [format "  depth %2d  %5d pins" $depth [dict get $depths $depth]]
}

lappend lines ""
lappend lines "# ---------------------------------------------------------------"
lappend lines "# Delays and checks"
lappend lines "# ---------------------------------------------------------------"
lappend lines [format "%-36s %8.3f  %s" "delay, shortest (early)" $shortest_delay $shortest_pin]
lappend lines [format "%-36s %8.3f  %s" "delay, longest (late)" $longest_delay $longest_pin]
lassign [extreme $clock_early min] pin value
lappend lines [format "%-36s %8.3f  %s" "register clock, earliest (early)" $value $pin]
lassign [extreme $clock_early max] pin value
lappend lines [format "%-36s %8.3f  %s" "register clock, latest (early)" $value $pin]
lassign [extreme $clock_late min] pin value
lappend lines [format "%-36s %8.3f  %s" "register clock, earliest (late)" $value $pin]
lassign [extreme $clock_late max] pin value
lappend lines [format "%-36s %8.3f  %s" "register clock, latest (late)" $value $pin]
lappend lines [format "%-36s %8.3f  %s" "recovery slack, worst" $recovery_slack $recovery_pin]
lappend lines [format "%-36s %8.3f  %s" "removal slack, worst" $removal_slack $removal_pin]

# The fast corner judges the short end of the window, the slow
# corner the long end.
lappend lines ""
if {$CORNER eq "fast"} {
  set met [expr {$shortest_delay >= $window_shortest}]
  set verdict [format "window, shortest at least %.2f: %.3f" $window_shortest $shortest_delay]
} else {
  set met [expr {$longest_delay <= $window_longest}]
  set verdict [format "window, longest at most %.2f: %.3f" $window_longest $longest_delay]
}
lappend lines "$verdict [expr {$met ? {met} : {NOT MET}}]"

set channel [open $OUT w]
puts $channel [join $lines \n]
close $channel
puts "reset network written to $OUT: $verdict [expr {$met ? {met} : {NOT MET}}]"
if {!$met} {
  exit 1
}
