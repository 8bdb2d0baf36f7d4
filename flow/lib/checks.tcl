# ---------------------------------------------------------------
# checks.tcl : stage checks that stop the flow
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# Reads one SDC and fails if any of its queries found nothing or any
# exception was left with an empty list.
proc flow_read_sdc_strict {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing|empty).*$} $text]
  if {[llength $misses] > 0} {
    error "[llength $misses] constraints in $sdc match nothing:\n[join $misses \n]"
  }
}

# Fails on endpoints that no constraint times and on unclocked
# registers. The spare flops' clock and data pins are tied, so a
# warning passes only if each pin that it lists belongs to a spare
# group (u_spare_*) and it lists as many pins as it counts.
proc flow_check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report.endpoints
  set blocks {}
  foreach line [split [exec cat $report.endpoints] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s+(\S+)\s*$} $line -> pin] && [llength $blocks] > 0} {
      set last [lindex $blocks end]
      lset blocks end [list [lindex $last 0] [concat [lindex $last 1] [list $pin]]]
    } else {
      lappend blocks [list $line {}]
    }
  }
  check_setup -verbose > $report
  set faults {}
  set spare 0
  foreach item $blocks {
    lassign $item header pins
    set others [lmap pin $pins {expr {[flow_is_spare [lindex [split $pin /] 0]] ? [continue] : $pin}}]
    if {![regexp {(\d+)} $header -> count] || $count != [llength $pins] || [llength $others] > 0} {
      lappend faults $header {*}[lrange $others 0 20]
    } else {
      incr spare [llength $pins]
    }
  }
  if {[llength $faults] > 0} {
    error "unconstrained endpoints or unclocked registers:\n[string range [join $faults \n] 0 2000]"
  }
  puts "constraints: every endpoint timed, $spare spare flop pins left out"
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# Each macro is placed and fixed inside the core, on the manufacturing
# grid, in an orientation from the list, and overlaps no other macro.
proc flow_check_macros {orientations} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[lsearch -exact $orientations [$inst getOrient]] < 0} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# ---------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------
# Every supply pin of every instance is on a net, and each supply net
# is one connected grid.
proc flow_check_supplies {nets} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins on no net, such as [lrange $faults 0 9]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# fails on any marker in the router's report, and on a missing report
proc flow_check_route_report {report} {
  if {![file exists $report]} {
    error "no routing report $report"
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set violations [regexp -all -nocase -line {^\s*violation type} $text]
  if {$violations > 0} {
    error "$violations routing violations left, see $report"
  }
  puts "routing: no violations"
}
