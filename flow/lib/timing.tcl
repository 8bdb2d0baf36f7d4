# ---------------------------------------------------------------
# timing.tcl : modes, propagated clocks and clock tree figures
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
# read_sdc adds to the constraints that stand, so the functional
# mode's case analysis on scan_en is taken off before the shift
# mode's file is read. The other way round, the functional file sets
# it again. Behind a tree every clock is propagated.
proc flow_read_mode {mode} {
  switch $mode {
    func {
      flow_read_sdc_strict $::func_sdc
    }
    func160 {
      flow_read_sdc_strict $::func160_sdc
    }
    shift {
      unset_case_analysis [get_ports scan_en]
      flow_read_sdc_strict $::shift_sdc
    }
    default {
      error "unknown mode $mode"
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set ::flow_mode $mode
}

# ---------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------
# register and macro clock pins reached by one clock
proc flow_clock_sinks {clock} {
  return [all_registers -clock [get_clocks $clock] -clock_pins]
}

proc flow_is_macro_clock_pin {pin} {
  return [string match "*/$::macro_clock_pin" [get_full_name $pin]]
}

# mean late arrival at the registers of one clock
proc flow_mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [flow_clock_sinks $clock] {
    if {[flow_is_macro_clock_pin $pin]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  return [expr {$total / $count}]
}

# ---------------------------------------------------------------
# Insertion and skew
# ---------------------------------------------------------------
# Late arrivals (slow corner, derated) give the insertion and the
# late skew, early arrivals (fast corner) the early skew. Macro pins
# are listed apart with their lead on the registers' mean, and one
# that leads by over macro_clock_lead, or lags, stops the flow.
proc flow_clock_report {file} {
  set out [open $file w]
  puts $out [format "%-9s %-8s %6s %8s %8s %8s %8s" clock arrival sinks min_ns max_ns mean_ns skew_ns]
  set figures {}
  set faults {}
  foreach clock $::clock_ports {
    set sinks [flow_clock_sinks $clock]
    foreach {kind property} {late arrival_max_rise early arrival_min_rise} {
      set values {}
      foreach pin $sinks {
        set value [get_property $pin $property]
        if {$value eq "" || abs($value) > 1e6} {
          error "no clock arrival at [get_full_name $pin]"
        }
        lappend values $value
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $values] $low $high $mean [expr {$high - $low}]]
      dict set figures $clock $kind [list $low $high $mean]
    }
  }
  puts $out ""
  puts $out [format "%-48s %-9s %8s %8s %10s" "macro clock pin" clock late_ns early_ns lead_ns]
  foreach clock $::clock_ports {
    foreach pin [flow_clock_sinks $clock] {
      if {![flow_is_macro_clock_pin $pin]} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set lead [expr {[flow_mean_latency $clock] - $late}]
      if {$lead > $::macro_clock_lead || $lead < -$::root_tolerance} {
        lappend faults "[get_full_name $pin] leads by [format %.3f $lead] ns"
      }
      puts $out [format "%-48s %-9s %8.3f %8.3f %10.3f" [get_full_name $pin] $clock \
        $late [get_property $pin arrival_min_rise] $lead]
    }
  }
  close $out
  puts [exec cat $file]
  if {[llength $faults] > 0} {
    error "macro clocks out of place:\n[join $faults \n]"
  }
  return $figures
}

# ---------------------------------------------------------------
# Reset distribution
# ---------------------------------------------------------------
# Nets from a reset port through its buffers and delay cells to the
# registers' reset pins. The shift mode's hold repair leaves them
# alone, since every delay put there is paid again by recovery in the
# functional modes, which repair their own removal.
proc flow_reset_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}
