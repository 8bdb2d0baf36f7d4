# ---------------------------------------------------------------
# sdf_period.tcl : shortest clk_core period on the SDF's delays
# ---------------------------------------------------------------
foreach name {LEVEL CORNER LIBS NETLISTS SDF SDC PLANT_PARTITION OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
  set $name $::env($name)
}

# Setup is searched at the slow corner; the fast corner gives hold
# at the SDC's own period.
if {$CORNER eq "slow"} {
  set check setup
} elseif {$CORNER eq "fast"} {
  set check hold
} else {
  puts "Error: corner $CORNER is neither slow nor fast"
  exit 1
}

# ===============================================================
# Inputs
# ===============================================================
if {[llength $SDF] != 1 || [llength $SDC] != 1} {
  puts "Error: one SDF and one SDC are needed (SDF '$SDF', SDC '$SDC')"
  exit 1
}
foreach file [concat $LIBS $NETLISTS $SDF $SDC] {
  if {![file isfile $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}

# The kit's libraries carry no variation tables; one that did would
# add its own derate here.
foreach lib $LIBS {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  if {[regexp {\m(ocv_\w+|lvf_\w+)\s*[\(:]} $text -> group]} {
    puts "Error: $lib holds $group, a variation derate this session does not remove"
    exit 1
  }
}

# Inter-clock uncertainty cannot be listed back from sta, so the SDC
# must hold none.
set channel [open $SDC r]
set sdc_text [read $channel]
close $channel
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_clock_uncertainty\M.*-(rise_|fall_)?(from|to)\M} $line]} {
    puts "Error: $SDC sets an inter-clock uncertainty: [string trim $line]"
    exit 1
  }
}

# ===============================================================
# Design
# ===============================================================
foreach lib $LIBS {
  read_liberty $lib
}
foreach netlist $NETLISTS {
  read_verilog $netlist
}
link_design $LEVEL
read_sdf $SDF

# Every arc must take its delay and limit from the SDF.
foreach kind {delays checks} {
  sta::redirect_string_begin
  if {$kind eq "delays"} {
    report_annotated_delay -cell -net
  } else {
    report_annotated_check -setup -hold -recovery -removal -width
  }
  set annotation [sta::redirect_string_end]
  puts $annotation
  set totals [regexp -all -inline -line {^\s+(\d+)\s+(\d+)\s+(\d+)$} $annotation]
  if {[llength $totals] != 4} {
    puts "Error: no total in the annotation report of $kind"
    exit 1
  }
  lassign $totals -> total annotated missing
  if {$total == 0 || $missing != 0} {
    puts "Error: $missing of $total $kind are not annotated from $SDF"
    exit 1
  }
}

# Reset input delay: from each reset port to its synchronizer's reset
# pins, which the testbench adds to a release before the clock's
# insertion. It is read before the constraints, which leave the first
# stage's release untimed.
create_clock -name clk_core -period 10 [get_ports clk_core]
create_clock -name clk_ring -period 100 [get_ports clk_ring]
set_propagated_clock [all_clocks]
file mkdir $OUT
set table [open $OUT/reset_inputs.tsv w]
puts $table "port\tpin\tmin_delay\tmax_delay"
foreach {port clock instance} {rst_n clk_core u_reset_tree.u_core_sync ring_rst_n clk_ring u_reset_tree.u_ring_sync} {
  set pins [get_pins -quiet $instance.*/RESET_B]
  if {[llength $pins] != 2} {
    puts "Error: $instance has [llength $pins] reset pins, not 2"
    exit 1
  }
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  foreach pin $pins {
    set delays {}
    foreach delay {min max} {
      set path_end [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay $delay] 0]
      if {$path_end eq ""} {
        puts "Error: no path from $port to [get_full_name $pin]"
        exit 1
      }
      lappend delays [format %.3f [get_property [lindex [get_property $path_end points] end] arrival]]
    }
    puts $table "$port\t[get_full_name $pin]\t[join $delays \t]"
    puts "sdf_period: reset input $port to [get_full_name $pin] [join $delays { }] ns"
  }
}
close $table

# ===============================================================
# Constraints
# ===============================================================
# The scan ports' budgets on the mean clock arrival are not needed,
# because ports are not timed here.
set ::clock_tree_built 0
read_sdc $SDC
set_propagated_clock [all_clocks]

# The SDC's own variables share this scope, so these names differ.
set base_clock clk_core
set ring_clock clk_ring

# Margins off: the SDF's own delays and limits only
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Register to register within the clk_core family
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
set_false_path -from [get_clocks $ring_clock]
set_false_path -to [get_clocks $ring_clock]

# ===============================================================
# Procedures
# ===============================================================
proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return "-"
  }
  return [get_name $clock]
}

# Every path end left must be a check at a register: a flop, a
# clock gate's latch or a memory.
proc path_ends {delay count slack_max} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max $slack_max -sort_by_slack]
  foreach path_end $ends {
    if {![$path_end is_check]} {
      puts "Error: [get_full_name [get_property $path_end endpoint]] ends a path that is no register check"
      exit 1
    }
  }
  return $ends
}

proc worst_end {delay} {
  set ends [path_ends $delay 1 1e30]
  if {![llength $ends]} {
    puts "Error: no $delay path between registers"
    exit 1
  }
  return [lindex $ends 0]
}

# The clock is made again, so that the generated clocks take their
# waveforms from the new period; each must keep its ratio.
proc set_base_period {period} {
  global base_clock ratios
  create_clock -name $base_clock -period $period [get_ports $base_clock]
  set_propagated_clock [get_clocks $base_clock]
  set_clock_uncertainty -setup 0 [get_clocks $base_clock]
  set_clock_uncertainty -hold 0 [get_clocks $base_clock]
  set slack [get_property [worst_end max] slack]
  foreach {name ratio} $ratios {
    set expected [expr {$ratio * $period}]
    set found [get_property [get_clocks $name] period]
    if {abs($found - $expected) > 1e-4} {
      puts "Error: $name has period $found at $base_clock $period, not $expected"
      exit 1
    }
  }
  return $slack
}

# The report runs a search of its own, which frees the path ends of
# the last one: read them before.
proc report_end {path_end file} {
  set pin [get_property $path_end endpoint]
  set delay [$path_end min_max]
  sta::redirect_file_begin $file
  report_checks -path_delay $delay -to $pin -format full_clock_expanded -digits 3
  sta::redirect_file_end
}

proc end_row {path_end} {
  set pin [get_property $path_end endpoint]
  set cell [get_cells -of_objects $pin]
  return [list [get_full_name $pin] [get_full_name [get_property $path_end startpoint]] \
            [get_property $cell ref_name] [$path_end check_role] \
            [clock_name [get_property $path_end startpoint_clock]] \
            [clock_name [get_property $path_end endpoint_clock]] [format %.3f [get_property $path_end slack]]]
}

# Generated clocks get their periods at the first timing update.
worst_end max
set base_period [get_property [get_clocks $base_clock] period]
set ratios {}
foreach clock [all_clocks] {
  if {[get_name $clock] ni [list $base_clock $ring_clock]} {
    if {![get_property $clock is_generated]} {
      puts "Error: clock [get_name $clock] is not generated from $base_clock"
      exit 1
    }
    lappend ratios [get_name $clock] [expr {[get_property $clock period] / $base_period}]
  }
}

file mkdir $OUT
set summary [open $OUT/summary.tsv w]
puts $summary "item\tvalue"
puts $summary "corner\t$CORNER"
puts $summary "sdf\t$SDF"
puts $summary "sdc\t$SDC"

# ===============================================================
# Setup: shortest period
# ===============================================================
if {$check eq "setup"} {
  # Periods in whole steps; the upper bound must pass and the lower fail.
  set step 0.001
  set margin 0.2
  set upper [expr {round($base_period / $step)}]
  while {[set_base_period [expr {$upper * $step}]] < 0} {
    set upper [expr {2 * $upper}]
    if {$upper * $step > 8 * $base_period} {
      puts "Error: $base_clock fails setup even at [expr {$upper * $step}] ns"
      exit 1
    }
  }
  set lower [expr {$upper / 4}]
  if {[set_base_period [expr {$lower * $step}]] >= 0} {
    puts "Error: $base_clock passes even at [expr {$lower * $step}] ns"
    exit 1
  }
  while {$upper - $lower > 1} {
    set middle [expr {($upper + $lower) / 2}]
    set slack [set_base_period [expr {$middle * $step}]]
    puts [format "sdf_period: %s %.3f ns, worst setup slack %.3f ns" $base_clock [expr {$middle * $step}] $slack]
    if {$slack >= 0} {
      set upper $middle
    } else {
      set lower $middle
    }
  }
  set shortest [format %.3f [expr {$upper * $step}]]

  # worst path at the shortest period
  set_base_period $shortest
  set worst [worst_end max]
  lassign [end_row $worst] endpoint startpoint cell role launch capture worst_slack
  report_end $worst $OUT/worst_setup.rpt
  puts $summary "shortest_period\t$shortest"
  puts $summary "worst_startpoint\t$startpoint"
  puts $summary "worst_endpoint\t$endpoint"
  puts $summary "worst_check\t$role"
  puts $summary "worst_clocks\t$launch>$capture"
  puts $summary "worst_slack\t$worst_slack"
  foreach {name ratio} $ratios {
    puts $summary "period_$name\t[format %.3f [get_property [get_clocks $name] period]]"
  }

  # endpoints that fail with the margin taken off the period
  set tight [format %.3f [expr {$shortest - $margin}]]
  set_base_period $tight
  set failing [path_ends max 1000000 0]
  set table [open $OUT/failing_endpoints.tsv w]
  puts $table "endpoint\tstartpoint\tcell\tcheck\tlaunch\tcapture\tslack"
  set count 0
  foreach path_end $failing {
    if {[get_property $path_end slack] < 0} {
      puts $table [join [end_row $path_end] \t]
      incr count
    }
  }
  close $table
  puts $summary "tight_period\t$tight"
  puts $summary "failing_endpoints\t$count"
  set_base_period $base_period
  puts "sdf_period: shortest $base_clock period $shortest ns, worst $role at $endpoint ($worst_slack ns),\
        $count endpoints fail at $tight ns"

  # Planted slow table read: the delay that makes the pedestal tables'
  # reads fail by 0.2 ns at the SDC's period.
  set through [get_pins $PLANT_PARTITION/u_pedestal_table.u_table.u_macro/A_DOUT*]
  if {![llength $through]} {
    puts "Error: no read data pins of $PLANT_PARTITION's pedestal table"
    exit 1
  }
  set read [lindex [find_timing_paths -path_delay max -through $through -group_path_count 1 \
                      -endpoint_path_count 1] 0]
  if {$read eq ""} {
    puts "Error: no path through the pedestal table's read data"
    exit 1
  }
  set read_slack [get_property $read slack]
  set table [open $OUT/table_plant.tsv w]
  puts $table "endpoint\tslack\tdelay"
  puts $table "[get_full_name [get_property $read endpoint]]\t[format %.3f $read_slack]\t[format %.3f [expr {$read_slack + $margin}]]"
  close $table
  puts "sdf_period: table read slack [format %.3f $read_slack] ns at $base_clock [format %.3f $base_period] ns"

  # Planted reset release: the partition's reset pin with the least
  # recovery slack at the SDC's period, and the cell that drives it.
  # Its delay plus the slack and 0.1 ns lands the release 0.1 ns inside
  # the pin's recovery limit.
  set ends [find_timing_paths -path_delay max -to [get_pins $PLANT_PARTITION/*/RESET_B] \
              -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set ends [lmap path_end $ends {expr {[$path_end check_role] eq "recovery" ? $path_end : [continue]}}]
  if {![llength $ends]} {
    puts "Error: no recovery check at a reset pin of $PLANT_PARTITION"
    exit 1
  }
  set pin [get_property [lindex $ends 0] endpoint]
  set slack [get_property [lindex $ends 0] slack]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "Error: [get_full_name $pin] has [llength $driver] drivers"
    exit 1
  }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    puts "Error: [get_full_name $cell] drives [get_full_name $pin] with [llength $inputs] inputs"
    exit 1
  }
  set table [open $OUT/reset_plant.tsv w]
  puts $table "endpoint\tslack\tdriver\tarc\tdelay"
  puts $table [join [list [get_full_name $pin] [format %.3f $slack] [get_full_name $cell] \
                  "[get_property $inputs lib_pin_name]:[get_property $driver lib_pin_name]" \
                  [format %.3f [expr {$slack + 0.1}]]] \t]
  close $table
  puts "sdf_period: least recovery slack in $PLANT_PARTITION [format %.3f $slack] ns at [get_full_name $pin]"
}

# ===============================================================
# Hold
# ===============================================================
if {$check eq "hold"} {
  set worst [worst_end min]
  lassign [end_row $worst] endpoint startpoint cell role launch capture worst_slack
  report_end $worst $OUT/worst_hold.rpt
  puts $summary "hold_period\t[format %.3f $base_period]"
  puts $summary "worst_hold_startpoint\t$startpoint"
  puts $summary "worst_hold_endpoint\t$endpoint"
  puts $summary "worst_hold_check\t$role"
  puts $summary "worst_hold_clocks\t$launch>$capture"
  puts $summary "worst_hold_slack\t$worst_slack"
  puts "sdf_period: worst $role slack $worst_slack ns at $endpoint, $base_clock [format %.3f $base_period] ns"
}

# ===============================================================
# Reset synchronizer insertion delay
# ===============================================================
set synchronizers {clk_core u_reset_tree.u_core_sync clk_ring u_reset_tree.u_ring_sync}
set table [open $OUT/insertion.tsv w]
puts $table "clock\tpin\tearly_rise\tlate_rise"
foreach {clock instance} $synchronizers {
  set pins [get_pins -quiet $instance.*/CLK]
  if {[llength $pins] != 2} {
    puts "Error: $instance has [llength $pins] clock pins, not 2"
    exit 1
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      puts "Error: [get_full_name $pin] is not clocked by $clock alone"
      exit 1
    }
    set early [format %.3f [get_property $pin arrival_min_rise]]
    set late [format %.3f [get_property $pin arrival_max_rise]]
    puts $table "$clock\t[get_full_name $pin]\t$early\t$late"
    puts "sdf_period: insertion $clock to [get_full_name $pin] $early $late ns"
  }
}
close $table

close $summary
puts "sdf_period: $CORNER complete"
