# ---------------------------------------------------------------
# check_views.tcl : worst slack at each port, block or view
# ---------------------------------------------------------------
# Runs in sta, one mode and corner. ROLE block times the routed top
# with its parasitics; ROLE view times a wrapper around its timing view.
foreach name {ROLE TOP LIBS NETLISTS SPEF SDC OUT} {
  set $name $::env($name)
}
file mkdir $OUT

foreach lib $LIBS {
  read_liberty $lib
}
foreach netlist $NETLISTS {
  read_verilog $netlist
}
link_design $TOP
if {$SPEF ne ""} {
  read_spef $SPEF
}
set ::clock_tree_built 1
read_sdc -echo $SDC
set_propagated_clock [all_clocks]

# ===============================================================
# Clocks
# ===============================================================
set clocks [open $OUT/clocks.tsv w]
puts $clocks "clock\tperiod\tsource"
foreach clock [all_clocks] {
  puts $clocks "[get_name $clock]\t[get_property $clock period]\t[get_full_name [get_property $clock sources]]"
}
close $clocks

# ===============================================================
# Ports
# ===============================================================
# Worst setup and hold slack of the paths that start or end at each
# port, with the clocks of that path; a clock output gives its
# latency instead.
proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return "-"
  }
  return [get_name $clock]
}

proc worst {direction port delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {}
  foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set launch [get_property $path_end startpoint_clock]
      set capture [get_property $path_end endpoint_clock]
      set found [list $slack [clock_name $launch] [clock_name $capture]]
    }
  }
  return $found
}

set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict set forwarded [get_full_name $source] [get_name $clock]
    }
  }
}

set table [open $OUT/ports.tsv w]
puts $table "port\tdirection\tcheck\tvalue\tlaunch\tcapture"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "output" && [dict exists $forwarded $name]} {
    set pin [sta::get_port_pin $port]
    puts $table "$name\t$direction\tlatency_late\t[get_property $pin arrival_max_rise]\t-\t[dict get $forwarded $name]"
    puts $table "$name\t$direction\tlatency_early\t[get_property $pin arrival_min_rise]\t-\t[dict get $forwarded $name]"
    continue
  }
  if {$direction eq "input" && [dict exists $forwarded $name]} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set found [worst $direction $port $delay]
    if {$found eq ""} {
      puts $table "$name\t$direction\t$check\tnone\t-\t-"
    } else {
      puts $table "$name\t$direction\t$check\t[join $found \t]"
    }
  }
}
close $table
puts "check_views: $ROLE complete"
