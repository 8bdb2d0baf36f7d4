# ---------------------------------------------------------------
# views_chip_sdc.tcl : chip constraints around the top's view
# ---------------------------------------------------------------
# Runs in sta on the routed top with its own constraints, and writes
# what the Liberty view cannot carry: the forwarded clocks, the
# multicycles of ports on divided clocks, and the reset bound.
foreach name {LEVEL MODE LIBS NETLIST SPEF SDC SOURCE OUT} {
  set $name $::env($name)
}

foreach lib $LIBS {
  read_liberty $lib
}
read_verilog $NETLIST
link_design $LEVEL
read_spef $SPEF
set ::clock_tree_built 1
read_sdc $SDC
set_propagated_clock [all_clocks]

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return ""
  }
  return [get_name $clock]
}

# ===============================================================
# Clocks
# ===============================================================
set periods {}
set forwarded {}
set clock_ports {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} {
      continue
    }
    if {[get_property $source direction] eq "output"} {
      dict set forwarded [get_full_name $source] [get_name $clock]
    } else {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }
}
if {![dict exists $periods $SOURCE]} {
  error "views_chip_sdc: no clock $SOURCE in $SDC"
}
set source_period [dict get $periods $SOURCE]

proc ratio_of {clock} {
  global periods source_period
  set ratio [expr {[dict get $periods $clock] / $source_period}]
  if {abs($ratio - round($ratio)) > 1e-6 * $ratio} {
    error "views_chip_sdc: $clock is not a whole multiple of the source period"
  }
  return [expr {round($ratio)}]
}

# ===============================================================
# Ports
# ===============================================================
# A data port whose register inside runs on a divided clock, timed
# against that clock's forwarded twin, needs the ratio as a multicycle,
# because the view relates it to the source clock. A port reached only
# by a path delay from outside any clock is bounded as the block bounds
# it, with the bound read back from its path.
set multicycles {}
set bounds {}
set bus_widths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
    dict incr bus_widths $bus
  }
  set direction [get_property $port direction]
  if {[dict exists $forwarded $name] || [dict exists $clock_ports $name]} {
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path_end [find_timing_paths $side $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    continue
  }
  set launch  [clock_name [get_property $worst startpoint_clock]]
  set capture [clock_name [get_property $worst endpoint_clock]]

  if {[$worst is_path_delay] && $launch eq "" && $direction eq "input"} {
    set bound [expr {1e9 * ([$worst data_required_time] + [$worst margin])}]
    dict lappend bounds [format %.4f $bound] $name
    continue
  }

  set inner [expr {$direction eq "input" ? $capture : $launch}]
  set outer [expr {$direction eq "input" ? $launch : $capture}]
  if {$inner eq "" || $outer eq "" || ![get_property [get_clocks $inner] is_generated]} {
    continue
  }
  set ratio [ratio_of $inner]
  if {$ratio > 1 && abs([dict get $periods $inner] - [dict get $periods $outer]) < 1e-6} {
    dict lappend multicycles [list $direction $ratio] $name
  }
}

# ===============================================================
# Write
# ===============================================================
# A bus taken whole is written with a wildcard.
proc pin_list {names} {
  global bus_widths
  set taken {}
  foreach name $names {
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
      dict incr taken $bus
    }
  }
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus] && [dict get $taken $bus] == [dict get $bus_widths $bus]} {
      set name "$bus\[*\]"
    }
    set pin "\$roc_top/[string map {[ \\[ ] \\]} $name]"
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return "\[get_pins \[list [join $pins " \\\n    "]\]\]"
}

set out [open $OUT w]
puts $out "# ---------------------------------------------------------------"
puts $out "# [file tail $OUT] : chip constraints around the $LEVEL view"
puts $out "# ---------------------------------------------------------------"
puts $out "# Written by scripts/views_chip_sdc.tcl from [file tail $SDC]."
puts $out "# Set roc_top to the block's instance path before reading, with"
puts $out "# $SOURCE already defined at the chip."
puts $out ""
puts $out "# ==============================================================="
puts $out "# Forwarded clocks"
puts $out "# ==============================================================="
foreach port [lsort -dictionary [dict keys $forwarded]] {
  set clock [dict get $forwarded $port]
  set ratio [ratio_of $clock]
  set kind [expr {$ratio == 1 ? " -combinational" : ""}]
  puts $out "create_generated_clock -name $clock -source \[get_pins \$roc_top/$SOURCE\] -master_clock $SOURCE \\"
  puts $out "  -divide_by $ratio$kind \[get_pins \"\$roc_top/[string map {[ \\[ ] \\]} $port]\"\]"
}

puts $out ""
puts $out "# ==============================================================="
puts $out "# Ports on divided clocks"
puts $out "# ==============================================================="
if {![dict size $multicycles]} {
  puts $out "# none in this mode"
}
foreach key [lsort [dict keys $multicycles]] {
  lassign $key direction ratio
  set names [lsort -dictionary [dict get $multicycles $key]]
  set pins [pin_list $names]
  if {$direction eq "input"} {
    puts $out "set_multicycle_path -setup $ratio -end -to $pins"
    puts $out "set_multicycle_path -hold [expr {$ratio - 1}] -end -to $pins"
  } else {
    puts $out "set_multicycle_path -setup $ratio -start -through $pins"
    puts $out "set_multicycle_path -hold [expr {$ratio - 1}] -start -through $pins"
  }
}

puts $out ""
puts $out "# ==============================================================="
puts $out "# Resets"
puts $out "# ==============================================================="
puts $out "# The view's arcs hold the path and recovery inside the block with no"
puts $out "# clock latency, so the bound counts the chip's path to the pin too."
foreach bound [lsort -real [dict keys $bounds]] {
  set pins [pin_list [lsort [dict get $bounds $bound]]]
  puts $out "set_max_delay -ignore_clock_latency $bound -to $pins"
  puts $out "set_false_path -hold -to $pins"
}
close $out

set count 0
dict for {key names} $multicycles {
  incr count [llength $names]
}
puts "views_chip_sdc: [dict size $forwarded] forwarded clocks, $count ports with multicycles,\
  [llength [concat {*}[dict values $bounds]]] reset ports, in $OUT"
