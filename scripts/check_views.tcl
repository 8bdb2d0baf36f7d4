# ---------------------------------------------------------------
# check_views.tcl : worst slack at each port, block or view
# ---------------------------------------------------------------
# Runs in sta, one mode and corner. ROLE block times the routed top
# flat, each partition's netlist and parasitics under its instance;
# ROLE view times a wrapper around its timing view.
foreach name {ROLE TOP LIBS NETLISTS SPEF BLOCK_SPEF BLOCKS SDC OUT} {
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
foreach block $BLOCKS {
  read_spef -path $block $BLOCK_SPEF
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
# port, with the clocks of that path and its clock reconvergence
# credit; a clock output gives its latency instead.
proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return "-"
  }
  return [get_name $clock]
}

# The credit is read from the JSON report of the same search, which
# returns the same path ends in the same order; its slack must agree.
proc top_fields {text} {
  set checks {}
  set current {}
  foreach line [split $text "\n"] {
    if {[regexp {^  "(\w+)": "?([^",]*)"?,?$} $line -> key value]} {
      if {$key eq "type" && [dict size $current]} {
        lappend checks $current
        set current {}
      }
      dict set current $key $value
    }
  }
  if {[dict size $current]} {
    lappend checks $current
  }
  return $checks
}

# The path ends belong to the search and are gone once the report has
# run its own, so they are read first.
proc worst {direction port delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set options [list $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set ends {}
  foreach path_end [find_timing_paths {*}$options] {
    lappend ends [list [get_property $path_end slack] [clock_name [get_property $path_end startpoint_clock]] \
                    [clock_name [get_property $path_end endpoint_clock]]]
  }
  if {![llength $ends]} {
    return {}
  }
  sta::redirect_string_begin
  report_checks {*}$options -format json
  set checks [top_fields [sta::redirect_string_end]]
  if {[llength $checks] != [llength $ends]} {
    error "check_views: [get_full_name $port] has [llength $ends] paths but [llength $checks] reported"
  }

  set found {}
  foreach end $ends fields $checks {
    lassign $end slack launch capture
    if {![dict exists $fields slack] || ![dict exists $fields crpr]} {
      error "check_views: no slack or crpr reported for [get_full_name $port]"
    }
    if {abs(1e9 * [dict get $fields slack] - $slack) > 0.0006 * max(abs($slack), 1.0)} {
      error "check_views: the report of [get_full_name $port] has slack [dict get $fields slack], the path $slack"
    }
    if {$found eq "" || $slack < [lindex $found 0]} {
      # reported as a change of the required time, so negative for hold
      set credit [expr {1e9 * [dict get $fields crpr] * ($delay eq "max" ? 1 : -1)}]
      set found [list $slack $launch $capture [format %.4f $credit]]
    }
  }
  return $found
}

# Clocks by the port they sit on: in the wrapper the forwarded ones
# are defined on the view's pins, which carry the port's name.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict set clock_ports [get_full_name $source] [list [get_name $clock] $source]
    } else {
      dict set clock_ports [get_property $source lib_pin_name] [list [get_name $clock] $source]
    }
  }
}

set table [open $OUT/ports.tsv w]
puts $table "port\tdirection\tcheck\tvalue\tlaunch\tcapture\tcredit"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[dict exists $clock_ports $name]} {
    lassign [dict get $clock_ports $name] clock pin
    if {$direction eq "output"} {
      puts $table "$name\t$direction\tlatency_late\t[get_property $pin arrival_max_rise]\t-\t$clock\t-"
      puts $table "$name\t$direction\tlatency_early\t[get_property $pin arrival_min_rise]\t-\t$clock\t-"
    }
    continue
  }
  foreach {check delay} {setup max hold min} {
    set found [worst $direction $port $delay]
    if {$found eq ""} {
      puts $table "$name\t$direction\t$check\tnone\t-\t-\t-"
    } else {
      puts $table "$name\t$direction\t$check\t[join $found \t]"
    }
  }
}
close $table
puts "check_views: $ROLE complete"
