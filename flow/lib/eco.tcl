# ---------------------------------------------------------------
# eco.tcl : timing judgement and repair of a routed database
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
# Sign-off extracts once and times the slow corner on 1.12 times the
# capacitance and the fast corner on 0.88 times it (the C_UNIT of its
# SPEFs). Each scene here gets a copy of the extraction scaled alike,
# which took 26 ps off the partition's fast hold against a plain one.
set eco_capacitance_scale [dict create slow 1.12 fast 0.88]

# scenes is a list of scene and corner pairs
proc eco_extract {folder scenes} {
  file mkdir $folder
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $folder/$::block.spef

  set channel [open $folder/$::block.spef r]
  set text [read $channel]
  close $channel
  dict for {corner scale} $::eco_capacitance_scale {
    if {![regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" scaled]} {
      error "no C_UNIT line in $folder/$::block.spef"
    }
    set channel [open $folder/$::block.$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }

  foreach {scene corner} $scenes {
    read_spef -corner $scene $folder/$::block.$corner.spef
  }
}

# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------
# Worst and total slack of one mode and corner. The electrical counts
# cover every scene of the session.
proc eco_figures {mode corner args} {
  return [dict create mode $mode corner $corner \
    setup_wns [format %.4f [sta::worst_slack -max {*}$args]] \
    setup_tns [format %.4f [sta::total_negative_slack -max {*}$args]] \
    hold_wns  [format %.4f [sta::worst_slack -min {*}$args]] \
    hold_tns  [format %.4f [sta::total_negative_slack -min {*}$args]] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count]]
}

set eco_columns {mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance fanout}

proc eco_write_figures {file rows} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [join $::eco_columns \t]
  foreach row $rows {
    puts $channel [join [lmap column $::eco_columns {dict get $row $column}] \t]
  }
  close $channel
}

# rows of every file; a missing file, a short line or a missing
# column stops the stage
proc eco_read_figures {files} {
  set rows {}
  foreach file $files {
    if {![file exists $file]} {
      error "no timing judgement $file"
    }
    set channel [open $file r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne [join $::eco_columns \t] || [llength $lines] < 2} {
      error "timing judgement $file has no rows or other columns"
    }
    foreach line [lrange $lines 1 end] {
      set values [split $line \t]
      if {[llength $values] != [llength $::eco_columns]} {
        error "unread line in $file: $line"
      }
      set row [dict create]
      foreach column $::eco_columns value $values {
        dict set row $column $value
      }
      lappend rows $row
    }
  }
  return $rows
}

# what a row leaves to repair against the margins
proc eco_shortfalls {row setup_margin hold_margin} {
  set found {}
  if {[dict get $row setup_wns] < $setup_margin} {
    lappend found setup
  }
  if {[dict get $row hold_wns] < $hold_margin} {
    lappend found hold
  }
  foreach kind {slew capacitance fanout} {
    if {[dict get $row $kind] > 0} {
      lappend found $kind
    }
  }
  return $found
}

proc eco_worst {rows column} {
  return [tcl::mathfunc::min {*}[lmap row $rows {dict get $row $column}]]
}

proc eco_format_row {row} {
  return [format "%-6s %-5s setup %8.3f ns (tns %8.3f)  hold %7.3f ns (tns %7.3f)  slew %d cap %d fanout %d" \
    [dict get $row mode] [dict get $row corner] [dict get $row setup_wns] [dict get $row setup_tns] \
    [dict get $row hold_wns] [dict get $row hold_tns] [dict get $row slew] [dict get $row capacitance] \
    [dict get $row fanout]]
}

# Before and after side by side, one line a mode and corner. A miss
# (negative slack or an electrical violation) after the change stops
# the flow, unless TIMING_MISSES=record asks for a layout however
# dirty (a first pass through sign-off); the misses are then written
# beside the report.
proc eco_compare {before_files after_rows report} {
  set before [dict create]
  foreach row [eco_read_figures $before_files] {
    dict set before "[dict get $row mode] [dict get $row corner]" $row
  }
  set channel [open $report w]
  puts $channel [format "%-6s %-5s %11s %11s %11s %11s %s" mode corner setup_before setup_after \
    hold_before hold_after "slew/cap/fanout after"]
  set misses {}
  foreach row $after_rows {
    set key "[dict get $row mode] [dict get $row corner]"
    if {![dict exists $before $key]} {
      error "no judgement of $key before the change"
    }
    set old [dict get $before $key]
    puts $channel [format "%-6s %-5s %11.3f %11.3f %11.3f %11.3f %d/%d/%d" {*}$key \
      [dict get $old setup_wns] [dict get $row setup_wns] [dict get $old hold_wns] [dict get $row hold_wns] \
      [dict get $row slew] [dict get $row capacitance] [dict get $row fanout]]
    if {[llength [eco_shortfalls $row 0.0 0.0]] > 0} {
      lappend misses [eco_format_row $row]
    }
  }
  close $channel
  puts [exec cat $report]
  set record [expr {[info exists ::env(TIMING_MISSES)] && $::env(TIMING_MISSES) eq "record"}]
  set listing [file rootname $report].misses.txt
  file delete $listing
  if {[llength $misses] > 0 && $record} {
    set channel [open $listing w]
    puts $channel [join $misses \n]
    close $channel
    puts "timing misses after the change, recorded in $listing:\n[join $misses \n]"
  } elseif {[llength $misses] > 0} {
    error "timing misses after the change:\n[join $misses \n]"
  }
}

# ---------------------------------------------------------------
# Changes
# ---------------------------------------------------------------
# Master, place and connections of every cell and the pins of every
# signal net, to find what a repair changed.
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create cells $cells nets $nets]
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# added, resized, moved and removed cells against a snapshot, by name
proc eco_changed_cells {snapshot} {
  set before [dict get $snapshot cells]
  set changes [dict create added {} resized {} moved {} removed {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Signal nets whose pins changed, and every signal net of a cell that
# was added, resized or moved, since its pin shapes no longer meet the
# old wires.
proc eco_touched_nets {snapshot changes} {
  set block [ord::get_db_block]
  set before [dict get $snapshot nets]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $touched]]
}

# Cells that the repair left alone are locked while the new and
# resized ones are legalized, then placed again as they were.
proc eco_legalize {changes} {
  set loose [dict create]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    dict set loose $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $loose [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the touched nets go, so that the router draws them anew.
proc eco_destroy_wires {nets} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# markers in a router report; a missing report fails
proc eco_route_markers {report} {
  if {![file exists $report]} {
    error "no routing report $report"
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  return [regexp -all -nocase -line {^\s*violation type} $text]
}

proc eco_write_changes {file changes touched destroyed markers} {
  set channel [open $file w]
  foreach kind {added resized moved removed} {
    puts $channel [format "%-22s %d" cells_$kind [llength [dict get $changes $kind]]]
  }
  set masters [dict create]
  foreach name [dict get $changes added] {
    dict incr masters [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  dict for {master count} $masters {
    puts $channel [format "%-22s %d" "  $master" $count]
  }
  puts $channel [format "%-22s %d" touched_nets [llength $touched]]
  puts $channel [format "%-22s %d" wires_destroyed $destroyed]
  puts $channel [format "%-22s %d" router_markers $markers]
  puts $channel ""
  foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
      puts $channel "$kind $name"
    }
  }
  foreach name $touched {
    puts $channel "touched $name"
  }
  close $channel
}
