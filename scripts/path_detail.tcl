# ---------------------------------------------------------------
# path_detail.tcl : make-up of the tightest path classes
# ---------------------------------------------------------------
foreach name {LEVEL MODE CORNER LIBS NETLISTS SPEF BLOCK_SPEF BLOCKS SDC TREE_BUILT DEF BLOCK_DEF LEFS
              PATH_REPORT CLASSES OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
  set $name $::env($name)
}

# The worst setup path of each class is taken apart at the slow
# corner; the fast corner takes the worst hold path to the same ends.
set detail_classes {{partition clk_core} {table read} {bank read} {lane arithmetic}}
if {$CORNER eq "slow"} {
  set check setup
} elseif {$CORNER eq "fast"} {
  set check hold
} else {
  puts "Error: corner $CORNER is neither slow nor fast"
  exit 1
}
set delay [dict get {setup max hold min} $check]

# ===============================================================
# Inputs
# ===============================================================
if {[llength $SPEF] != 1 || ([llength $BLOCKS] > 0 && [llength $BLOCK_SPEF] != 1)} {
  puts "Error: one SPEF for the level and one for its blocks are needed (SPEF '$SPEF', BLOCK_SPEF '$BLOCK_SPEF')"
  exit 1
}
if {[llength $BLOCKS] > 0 && [llength $BLOCK_DEF] != 1} {
  puts "Error: BLOCK_DEF must name the blocks' DEF"
  exit 1
}
foreach file [concat $LIBS $NETLISTS $SPEF $BLOCK_SPEF $SDC $DEF $BLOCK_DEF $LEFS $PATH_REPORT $CLASSES] {
  if {![file isfile $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}

proc read_table {file columns} {
  set channel [open $file r]
  set header [split [gets $channel] \t]
  foreach column $columns {
    if {$column ni $header} {
      error "$file has no column $column"
    }
  }
  set rows {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    if {$line eq ""} {
      continue
    }
    set values [split $line \t]
    if {[llength $values] != [llength $header]} {
      error "$file line $number: [llength $values] fields, not [llength $header]"
    }
    set row {}
    foreach key $header value $values {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

# ===============================================================
# Paths to time
# ===============================================================
# The class table names each class's worst setup path; the path
# report gives the start, slack and skew that this session must
# reproduce at the same end.
if {[catch {
  set class_rows  [read_table $CLASSES {class check mode worst_path}]
  set report_rows [read_table $PATH_REPORT {level mode check endpoint start_slow slack_slow skew_slow
                                            start_fast slack_fast skew_fast}]
} message]} {
  puts "Error: $message"
  exit 1
}

set report_side [dict get {slow _slow fast _fast} $CORNER]
set paths {}
foreach class $detail_classes {
  set worst ""
  foreach row $class_rows {
    if {[dict get $row class] eq $class && [dict get $row check] eq "setup" && [dict get $row mode] eq $MODE} {
      set worst [dict get $row worst_path]
    }
  }
  if {![regexp {^(\S+) -> (\S+)$} $worst -> setup_start end]} {
    puts "Error: no $class path of mode $MODE in $CLASSES"
    exit 1
  }
  set found {}
  foreach row $report_rows {
    if {[dict get $row level] eq $LEVEL && [dict get $row mode] eq $MODE && [dict get $row check] eq $check
        && [dict get $row endpoint] eq $end} {
      set found $row
    }
  }
  if {$found eq ""} {
    puts "Error: no $check row for $end ($LEVEL $MODE) in $PATH_REPORT"
    exit 1
  }
  set start [dict get $found start$report_side]
  if {$check eq "setup" && $start ne $setup_start} {
    puts "Error: $CLASSES starts the $class path at $setup_start, $PATH_REPORT at $start"
    exit 1
  }
  lappend paths [dict create class $class start $start end $end setup_start $setup_start \
                   report_slack [dict get $found slack$report_side] report_skew [dict get $found skew$report_side]]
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

read_spef $SPEF
foreach block $BLOCKS {
  read_spef -path $block $BLOCK_SPEF
}

set ::clock_tree_built $TREE_BUILT
read_sdc -echo $SDC
if {$TREE_BUILT} {
  set_propagated_clock [all_clocks]
}

# ===============================================================
# Reports
# ===============================================================
proc is_macro {cell} {
  return [expr {![string match sg13g2_* $cell]}]
}

proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# Splits a full_clock_expanded report into the launch and capture
# sides and the lines after the capture clock pin.
proc parse_report {text start end check} {
  set figures [dict create]
  set side launch
  set points(launch) {}
  set points(capture) {}
  foreach line [split $text \n] {
    set number {(-?[0-9]+\.[0-9]+)}
    if {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)\\s+\\((\\S+)\\)\\s*\$" $line -> step time pin cell]} {
      lappend points($side) [list $pin $cell $step $time]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)" $line -> step time clock]} {
      dict set figures ${side}_edge $time
      dict set figures ${side}_clock $clock
    } elseif {[regexp "^\\s*$number\\s+data arrival time" $line -> time]} {
      if {![dict exists $figures arrival]} {
        dict set figures arrival $time
      }
      set side capture
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> step]} {
      dict set figures uncertainty $step
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> step]} {
      dict set figures crpr $step
    } elseif {[regexp "^\\s*$number\\s+$number\\s+library $check time" $line -> step]} {
      dict set figures library $step
    } elseif {[regexp "^\\s*$number\\s+data required time" $line -> time]} {
      if {![dict exists $figures required]} {
        dict set figures required $time
      }
    } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $line -> time]} {
      dict set figures slack $time
    }
  }
  foreach key {launch_edge capture_edge arrival library required slack} {
    if {![dict exists $figures $key]} {
      error "no '$key' in the report of $start -> $end"
    }
  }
  # CRPR and uncertainty are left out of the report when zero; the
  # sums below catch any other line that was missed.
  foreach key {uncertainty crpr} {
    if {![dict exists $figures $key]} {
      dict set figures $key 0.0
    }
  }

  # launch side
  set index -1
  foreach point $points(launch) {
    incr index
    if {[lindex $point 0] eq $start} {
      break
    }
  }
  if {$index < 1 || [lindex $points(launch) $index 0] ne $start} {
    error "start $start not on the launch side of its report"
  }
  lassign [lindex $points(launch) [expr {$index - 1}]] clock_pin clock_cell step clock_time
  if {[instance_of $clock_pin] ne [instance_of $start]} {
    error "no clock pin in front of $start in its report"
  }
  dict set figures launch_pin $clock_pin
  dict set figures launch_cell $clock_cell
  dict set figures launch_arrival [expr {$clock_time - [dict get $figures launch_edge]}]
  dict set figures clock_to_output [lindex $points(launch) $index 2]
  set cells 0.0
  set cell_count 0
  set wires 0.0
  set previous $start
  set steps {}
  set instances [list [instance_of $start]]
  foreach point [lrange $points(launch) [expr {$index + 1}] end] {
    lassign $point pin cell step time
    if {[instance_of $pin] eq [instance_of $previous]} {
      set kind cell
      set cells [expr {$cells + $step}]
      incr cell_count
      lappend instances [instance_of $pin]
    } else {
      set kind wire
      set wires [expr {$wires + $step}]
    }
    lappend steps [list $pin $cell $kind $step $time]
    set previous $pin
  }
  if {$previous ne $end} {
    error "the report of $start ends at $previous, not at $end"
  }
  lappend instances [instance_of $end]
  dict set figures cells $cells
  dict set figures cell_count $cell_count
  dict set figures wires $wires
  dict set figures steps $steps
  dict set figures instances $instances
  dict set figures start_cell [lindex $points(launch) $index 1]

  # capture side
  if {[llength $points(capture)] == 0} {
    error "no capture clock path in the report of $start -> $end"
  }
  lassign [lindex $points(capture) end] capture_pin capture_cell step capture_time
  if {[instance_of $capture_pin] ne [instance_of $end]} {
    error "the capture clock of $end ends at $capture_pin"
  }
  dict set figures capture_pin $capture_pin
  dict set figures capture_cell $capture_cell
  dict set figures capture_arrival [expr {$capture_time - [dict get $figures capture_edge]}]

  # sums
  set launched [expr {[dict get $figures launch_edge] + [dict get $figures launch_arrival]
                      + [dict get $figures clock_to_output] + $cells + $wires}]
  set required [expr {[dict get $figures capture_edge] + [dict get $figures capture_arrival]
                      + [dict get $figures uncertainty] + [dict get $figures crpr] + [dict get $figures library]}]
  if {$check eq "setup"} {
    set slack [expr {$required - $launched}]
  } else {
    set slack [expr {$launched - $required}]
  }
  foreach {name sum key} [list arrival $launched arrival required $required required slack $slack slack] {
    if {abs($sum - [dict get $figures $key]) > 1e-4} {
      error "the parts of $start -> $end give a $name of [format %.6f $sum], the report [dict get $figures $key]"
    }
  }
  return $figures
}

# Paths are searched through the start pin, so that a hold path to
# the same end keeps its own start.
set results {}
foreach path $paths {
  set start_pins [get_pins -quiet [dict get $path start]]
  set end_pins [get_pins -quiet [dict get $path end]]
  if {[llength $start_pins] != 1 || [llength $end_pins] != 1} {
    puts "Error: [dict get $path start] -> [dict get $path end] is not one pin to one pin in $LEVEL"
    exit 1
  }
  set search [list -path_delay $delay -through $start_pins -to $end_pins]
  set path_ends [find_timing_paths {*}$search -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] != 1} {
    puts "Error: no $check path [dict get $path start] -> [dict get $path end]"
    exit 1
  }
  set path_end [lindex $path_ends 0]
  dict set path launch_clock [get_name [get_property $path_end startpoint_clock]]
  dict set path capture_clock [get_name [get_property $path_end endpoint_clock]]

  sta::redirect_string_begin
  report_checks {*}$search -format full_clock_expanded -fields {input_pins} -digits 6
  set text [sta::redirect_string_end]
  if {[catch {parse_report $text [dict get $path start] [dict get $path end] $check} figures]} {
    puts "Error: $figures"
    exit 1
  }
  set path [dict merge $path $figures]

  # hold of the setup path itself, which shows what its delay cells keep
  set hold_ends [find_timing_paths -path_delay min -through [get_pins [dict get $path setup_start]] -to $end_pins \
                   -group_path_count 1 -endpoint_path_count 1]
  if {[llength $hold_ends] != 1} {
    puts "Error: no hold path [dict get $path setup_start] -> [dict get $path end]"
    exit 1
  }
  dict set path setup_path_hold [get_property [lindex $hold_ends 0] slack]
  if {abs([dict get $path slack] - [dict get $path report_slack]) > 0.0006} {
    puts "Error: [dict get $path class]: slack [dict get $path slack] here, [dict get $path report_slack] in $PATH_REPORT"
    exit 1
  }
  lappend results $path
}

# ===============================================================
# Placement
# ===============================================================
# Cell centres from the DEFs, a macro by the centre of the pin on
# the path; a block's cells are moved by the block's own placement.
proc read_lef_shapes {files} {
  set shapes [dict create]
  foreach file $files {
    set channel [open $file r]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        dict set shapes $macro size [list $width $height]
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
        if {![dict exists $shapes $macro pins $pin]} {
          dict set shapes $macro pins $pin [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        }
      } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
        set pin ""
      }
    }
    close $channel
  }
  return $shapes
}

proc read_def_places {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set places [dict create]
  set channel [open $file r]
  set scale 0
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS\s+([0-9]+)} $line -> scale]} {
    } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line -> x1 y1 x2 y2]} {
      dict set places "" die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      set name [string map {\\ ""} $name]
      if {[dict exists $wanted $name]} {
        dict set places $name [list $master $x $y $orient]
      }
    }
  }
  close $channel
  if {$scale == 0 || ![dict exists $places "" die]} {
    error "$file has no units or die area"
  }
  dict set places "" scale $scale
  return $places
}

# point x y inside a box of width and height placed at x0 y0
proc place_point {x y width height x0 y0 orient} {
  switch -- $orient {
    N  {set point [list $x $y]}
    S  {set point [list [expr {$width - $x}] [expr {$height - $y}]]}
    FN {set point [list [expr {$width - $x}] $y]}
    FS {set point [list $x [expr {$height - $y}]]}
    default {error "orientation $orient is not handled"}
  }
  return [list [expr {$x0 + [lindex $point 0]}] [expr {$y0 + [lindex $point 1]}]]
}

# Location of a path point in um: an instance, or a macro's pin.
proc locate {instance pin} {
  global BLOCKS shapes top_places block_places
  set block ""
  set local $instance
  foreach candidate $BLOCKS {
    if {[string match $candidate/* $instance]} {
      set block $candidate
      set local [string range $instance [expr {[string length $candidate] + 1}] end]
    }
  }
  if {$block eq ""} {
    set places $top_places
  } else {
    set places $block_places
  }
  if {![dict exists $places $local]} {
    error "no placement of $instance"
  }
  lassign [dict get $places $local] master x y orient
  set scale [dict get $places "" scale]
  if {![dict exists $shapes $master size]} {
    error "no size of $master in the LEFs"
  }
  lassign [dict get $shapes $master size] width height
  if {[is_macro $master] && [dict exists $shapes $master pins $pin]} {
    lassign [dict get $shapes $master pins $pin] inside_x inside_y
  } else {
    set inside_x [expr {$width / 2.0}]
    set inside_y [expr {$height / 2.0}]
  }
  set point [place_point $inside_x $inside_y $width $height [expr {double($x) / $scale}] [expr {double($y) / $scale}] $orient]
  if {$block ne ""} {
    if {![dict exists $top_places $block]} {
      error "no placement of block $block"
    }
    lassign [dict get $top_places $block] block_master block_x block_y block_orient
    lassign [dict get $block_places "" die] die_x1 die_y1 die_x2 die_y2
    set block_scale [dict get $block_places "" scale]
    set point [place_point {*}$point [expr {double($die_x2 - $die_x1) / $block_scale}] \
                 [expr {double($die_y2 - $die_y1) / $block_scale}] [expr {double($block_x) / $scale}] \
                 [expr {double($block_y) / $scale}] $block_orient]
  }
  return $point
}

set top_names {}
set block_names {}
foreach path $results {
  foreach instance [dict get $path instances] {
    set local $instance
    foreach block $BLOCKS {
      if {[string match $block/* $instance]} {
        set local [string range $instance [expr {[string length $block] + 1}] end]
        lappend top_names $block
      }
    }
    if {$local eq $instance} {
      lappend top_names $instance
    } else {
      lappend block_names $local
    }
  }
}
if {[catch {
  set shapes [read_lef_shapes $LEFS]
  set top_places [read_def_places $DEF $top_names]
  set block_places {}
  if {[llength $BLOCKS] > 0} {
    set block_places [read_def_places $BLOCK_DEF $block_names]
  }
  set placed {}
  foreach path $results {
    set instances [dict get $path instances]
    set points {}
    foreach instance $instances {
      set pin ""
      if {$instance eq [lindex $instances 0]} {
        set pin [lindex [split [dict get $path start] /] end]
      } elseif {$instance eq [lindex $instances end]} {
        set pin [lindex [split [dict get $path end] /] end]
      }
      lappend points [locate $instance $pin]
    }
    set along 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set along [expr {$along + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    lassign [lindex $points 0] x1 y1
    lassign [lindex $points end] x2 y2
    dict set path direct [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict set path along $along
    dict set path start_xy [list $x1 $y1]
    dict set path end_xy [list $x2 $y2]
    lappend placed $path
  }
  set results $placed
} message]} {
  puts "Error: $message"
  exit 1
}

# ===============================================================
# Nominal clock arrivals
# ===============================================================
# The path report's skew is taken with unit derates at the late
# arrivals, so it is read again that way and must agree.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
set checked {}
foreach path $results {
  set launch [get_property [get_pins [dict get $path launch_pin]] arrival_max_rise]
  set capture [get_property [get_pins [dict get $path capture_pin]] arrival_max_rise]
  set skew [expr {$capture - $launch}]
  if {[string is double -strict [dict get $path report_skew]]
      && abs($skew - [dict get $path report_skew]) > 0.0015} {
    puts "Error: [dict get $path class]: nominal skew [format %.4f $skew] here, [dict get $path report_skew] in $PATH_REPORT"
    exit 1
  }
  dict set path nominal_launch $launch
  dict set path nominal_capture $capture
  dict set path nominal_skew $skew
  lappend checked $path
}
set results $checked

# ===============================================================
# Output
# ===============================================================
set channel [open $OUT w]
puts $channel "Path make-up, $LEVEL, mode $MODE, $CORNER corner, worst $check path to each class's end"
puts $channel "Class ends from $CLASSES, checked against $PATH_REPORT."
puts $channel "Times in ns, distances in um between cell centres (a macro at its pin on the path)."
puts $channel "Clock arrivals are counted from the clock edge, with the derates of the path unless nominal."
puts $channel "Setup or hold time, uncertainty and CRPR are signed as they add to the required time."

foreach path $results {
  set lead "-"
  set nominal_lead "-"
  if {[is_macro [dict get $path launch_cell]]} {
    set lead [format %+.3f [expr {[dict get $path capture_arrival] - [dict get $path launch_arrival]}]]
    set nominal_lead [format %+.3f [dict get $path nominal_skew]]
  } elseif {[is_macro [dict get $path capture_cell]]} {
    set lead [format %+.3f [expr {[dict get $path launch_arrival] - [dict get $path capture_arrival]}]]
    set nominal_lead [format %+.3f [expr {-[dict get $path nominal_skew]}]]
  }
  dict set path lead $lead
  dict set path nominal_lead $nominal_lead
  set output_label [expr {[is_macro [dict get $path start_cell]] ? "access time" : "clock to output"}]
  puts $channel ""
  puts $channel "# ---------------------------------------------------------------"
  puts $channel "# [dict get $path class]"
  puts $channel "# ---------------------------------------------------------------"
  puts $channel [format "%-40s %s (%s)" "start" [dict get $path start] [dict get $path start_cell]]
  puts $channel [format "%-40s %s (%s)" "end" [dict get $path end] [dict get $path capture_cell]]
  puts $channel [format "%-40s %s to %s" "clocks" [dict get $path launch_clock] [dict get $path capture_clock]]
  puts $channel [format "%-40s %8.3f  %s" "launch clock arrival" [dict get $path launch_arrival] [dict get $path launch_pin]]
  puts $channel [format "%-40s %8.3f" $output_label [dict get $path clock_to_output]]
  puts $channel [format "%-40s %8.3f  %d cells" "cells" [dict get $path cells] [dict get $path cell_count]]
  puts $channel [format "%-40s %8.3f" "wires" [dict get $path wires]]
  set delay_cells 0.0
  set delay_count 0
  set in_blocks 0.0
  foreach step [dict get $path steps] {
    lassign $step pin cell kind step_delay
    if {$kind eq "cell" && [string match sg13g2_dlygate* $cell]} {
      set delay_cells [expr {$delay_cells + $step_delay}]
      incr delay_count
    }
    foreach block $BLOCKS {
      if {[string match $block/* $pin]} {
        set in_blocks [expr {$in_blocks + $step_delay}]
      }
    }
  }
  puts $channel [format "%-40s %8.3f  %d cells" "delay cells among the cells" $delay_cells $delay_count]
  puts $channel [format "%-40s %8.3f / %.3f" "cells and wires, in the top / in blocks" \
                   [expr {[dict get $path cells] + [dict get $path wires] - $in_blocks}] $in_blocks]
  puts $channel [format "%-40s %8.3f" "data arrival" [dict get $path arrival]]
  puts $channel [format "%-40s %8.3f  %s" "capture clock arrival" [dict get $path capture_arrival] [dict get $path capture_pin]]
  puts $channel [format "%-40s %8.3f" "capture edge" [dict get $path capture_edge]]
  puts $channel [format "%-40s %+8.3f" "library $check time" [dict get $path library]]
  puts $channel [format "%-40s %+8.3f" "uncertainty" [dict get $path uncertainty]]
  puts $channel [format "%-40s %+8.3f" "CRPR" [dict get $path crpr]]
  puts $channel [format "%-40s %8.3f  path report %s" "slack" [dict get $path slack] [dict get $path report_slack]]
  puts $channel [format "%-40s %+8.3f" "clock skew on the path" [expr {[dict get $path capture_arrival] - [dict get $path launch_arrival]}]]
  puts $channel [format "%-40s %8.3f / %.3f" "nominal clock arrival, launch / capture" \
                   [dict get $path nominal_launch] [dict get $path nominal_capture]]
  puts $channel [format "%-40s %+8.3f  path report %s" "nominal skew" [dict get $path nominal_skew] [dict get $path report_skew]]
  puts $channel [format "%-40s %8.3f  from %s" "hold slack of the setup path" [dict get $path setup_path_hold] \
                   [dict get $path setup_start]]
  puts $channel [format "%-40s %8s" "macro clock lead on the path" $lead]
  puts $channel [format "%-40s %8s" "macro clock lead, nominal" $nominal_lead]
  puts $channel [format "%-40s %8.1f  (%.1f, %.1f) to (%.1f, %.1f)" "distance, start to end" [dict get $path direct] \
                   {*}[dict get $path start_xy] {*}[dict get $path end_xy]]
  puts $channel [format "%-40s %8.1f" "distance along the path's cells" [dict get $path along]]
  puts $channel ""
  puts $channel [format "  %-5s %9s %9s  %-26s %s" kind delay time cell pin]
  foreach step [dict get $path steps] {
    lassign $step pin cell kind step_delay time
    puts $channel [format "  %-5s %9.4f %9.4f  %-26s %s" $kind $step_delay $time $cell $pin]
  }
  set final([dict get $path class]) $path
}

puts $channel ""
puts $channel "# ---------------------------------------------------------------"
puts $channel "# Summary"
puts $channel "# ---------------------------------------------------------------"
puts $channel [format "%-18s %7s %7s %7s %9s %7s %7s %7s %7s %8s %7s %7s %7s %7s %7s" \
                 class slack launch output cells wires capture skew crpr nom_skew lead library uncert direct along]
foreach class $detail_classes {
  set path $final($class)
  puts $channel [format "%-18s %7.3f %7.3f %7.3f %5.3f/%-3d %7.3f %7.3f %+7.3f %+7.3f %+8.3f %7s %+7.3f %+7.3f %7.0f %7.0f" \
                   $class [dict get $path slack] [dict get $path launch_arrival] [dict get $path clock_to_output] \
                   [dict get $path cells] [dict get $path cell_count] [dict get $path wires] \
                   [dict get $path capture_arrival] \
                   [expr {[dict get $path capture_arrival] - [dict get $path launch_arrival]}] \
                   [dict get $path crpr] [dict get $path nominal_skew] [dict get $path lead] \
                   [dict get $path library] [dict get $path uncertainty] \
                   [dict get $path direct] [dict get $path along]]
}
puts $channel "complete"
close $channel
puts "path detail written to $OUT"
