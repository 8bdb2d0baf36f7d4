# ---------------------------------------------------------------
# views_sdc.tcl : a level's SDC made to stand alone at the chip
# ---------------------------------------------------------------
# Runs in sta. The budgets that count from the registers' mean clock
# arrival take that arrival as numbers, measured on the routed level
# at one corner, and no file outside the SDC is sourced.
foreach name {LEVEL MODE CORNER LIBS NETLIST SPEF SDC OUT} {
  set $name $::env($name)
}

set source_file [open $SDC r]
set text [read $source_file]
close $source_file

# ===============================================================
# Mean clock arrivals
# ===============================================================
set references [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $text]
set arrivals {}
if {[llength $references]} {
  foreach lib $LIBS {
    read_liberty $lib
  }
  read_verilog $NETLIST
  link_design $LEVEL
  read_spef $SPEF
  set ::clock_tree_built 1
  read_sdc $SDC
  set_propagated_clock [all_clocks]

  foreach {match variable clock} $references {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "views_sdc: $clock has [llength $chosen] reference pins, expected one"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set late  [format %.4f [get_property $pin arrival_max_rise]]
    set early [format %.4f [get_property $pin arrival_min_rise]]
    dict set arrivals $variable [list $clock [get_full_name $pin] $late $early]
    puts "views_sdc: $clock reference [get_full_name $pin] late $late early $early"
  }
}

# ===============================================================
# Rewrite
# ===============================================================
set lines [split $text "\n"]
set out {}
lappend out [lindex $lines 0] [lindex $lines 1] [lindex $lines 2]
lappend out "# Written by scripts/views_sdc.tcl from [file tail $SDC], $CORNER corner."
set index 3
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  incr index

  # the tree's arrival block becomes the measured numbers
  if {[regexp {^(\s*)if \{\[info exists ::clock_tree_built\]} $line -> indent] && [dict size $arrivals]} {
    set block [list $line]
    while {[lindex $lines $index] ne "$indent\}"} {
      lappend block [lindex $lines $index]
      incr index
    }
    incr index
    foreach {variable entry} $arrivals {
      if {[string first "\[at_mean_arrival [lindex $entry 0]\]" [join $block "\n"]] < 0} {
        continue
      }
      lassign $entry clock pin late early
      lappend out "${indent}# The budgets count from the registers' mean $clock arrival, taken"
      lappend out "${indent}# at $pin, the register nearest the mean."
      lappend out "${indent}# Its late arrival goes into the -max budgets and its early one into"
      lappend out "${indent}# the -min ones, added at inputs and taken off at outputs."
      lappend out "${indent}set ${variable}_late  $late"
      lappend out "${indent}set ${variable}_early $early"
    }
    continue
  }

  set pattern {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)(\s+)(-max|-min)(\s+)(\[expr \{([^\}]*)\}\]|(\S+))(\s+.*)$}
  if {[regexp $pattern $line -> head direction variable gap bound space value inner number tail] \
        && [dict exists $arrivals $variable]} {
    set amount [expr {$inner ne "" ? $inner : $number}]
    set side [expr {$bound eq "-max" ? "late" : "early"}]
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    lappend out "$head\{*\}\$$variable$gap$bound$space\[expr \{$amount $sign \$${variable}_$side\}\] [string trimleft $tail]"
    continue
  }
  lappend out $line
}

set result [join $out "\n"]
foreach pattern {{(?n)^\s*source\s} at_mean_arrival mean_clock_arrival} {
  if {[regexp $pattern $result]} {
    error "views_sdc: '$pattern' is still in the SDC for $LEVEL $MODE $CORNER"
  }
}
set handle [open $OUT w]
puts -nonewline $handle $result
close $handle
puts "views_sdc: wrote $OUT"
