# ---------------------------------------------------------------
# views.tcl : hand-off timing view of one level, mode and corner
# ---------------------------------------------------------------
# One corner a session: with several loaded, the fast view would get
# the slow corner's clock-to-output and hide hold at the chip.
set results $::env(RESULTS)
set block   $::env(BLOCK)
set mode    $::env(VIEWS_MODE)
set corner  $::env(VIEWS_CORNER)
file mkdir $results

# ===============================================================
# Design
# ===============================================================
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# The driving cells are left out, since write_timing_model would count
# the clock port's driver into every arc of the view.
set source_sdc [open $::env(VIEWS_SDC) r]
set view_sdc   [open $results/view.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc

set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $results/view.sdc
set_propagated_clock [all_clocks]

# sign-off's own extraction of this corner
read_spef -corner $corner $::env(VIEWS_SPEF)

# ===============================================================
# Timing view
# ===============================================================
write_timing_model -corner $corner -library_name ${block}_${mode}_$corner \
  -cell_name $block $results/$block.lib

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# The block bounds a reset input only by a path delay that ignores
# clock latency, while the model relates it to a clock with the
# latency taken off. Its release arc is measured here as the path to
# the worst synchronizer plus its recovery time, with the block's
# derates, and replaces the model's in views_liberty.py.
set reset_transitions {0.02 0.1 0.3 0.6 1.2 2.5}
set resets [open $results/resets.tsv w]
puts $resets "port\ttransition\trelease\tendpoint"
foreach port [all_inputs] {
  set ends [find_timing_paths -rise_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]
      || [get_property [lindex $ends 0] startpoint_clock] ni {"" NULL}} {
    continue
  }
  foreach transition $reset_transitions {
    set_input_transition $transition $port
    set path_end [lindex [find_timing_paths -rise_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set release [expr {1e9 * ([$path_end data_arrival_time] + [$path_end margin])}]
    puts $resets "[get_full_name $port]\t$transition\t[format %.5f $release]\t[get_full_name [get_property $path_end endpoint]]"
  }
  set_input_transition 0 $port
}
close $resets

# ---------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------
# The timing model gives an output that carries a clock no arc, so
# its latency from the clock input is measured here over the same
# transitions and loads as the model's tables, late and early. A
# clock of the source's own period passes combinationally; a divided
# one comes from a register on the source's rising edge.
set forward_from $::env(VIEWS_FORWARD_FROM)
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      lappend forwarded [list [get_full_name $source] $clock]
    }
  }
}

# The model's arcs carry no derate, the chip's own applies to them:
# these are measured without one too.
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}

set transitions {0.02 0.1 0.3 0.6 1.2}
set loads       {0.001 0.01 0.05 0.2 0.6}
set source_period 0
foreach clock [all_clocks] {
  if {[get_full_name [get_property $clock sources]] eq $forward_from} {
    set source_period [get_property $clock period]
  }
}
if {[llength $forwarded] && !$source_period} {
  error "views: no clock is defined on $forward_from"
}

set table [open $results/forwarded.tsv w]
puts $table "port\trelated\ttype\ttransition\tload\tlate_rise\tlate_fall\tearly_rise\tearly_fall\tslew_rise\tslew_fall"
foreach transition $transitions {
  set_input_transition $transition [get_ports $forward_from]
  foreach load $loads {
    foreach entry $forwarded {
      set_load $load [get_ports [lindex $entry 0]]
    }
    foreach entry $forwarded {
      lassign $entry port clock
      lassign [$clock waveform] rise_edge fall_edge
      set type [expr {abs([get_property $clock period] - $source_period) < 1e-6 ? "combinational" : "rising_edge"}]
      set pin [sta::get_port_pin [get_ports $port]]
      set row [list $port $forward_from $type $transition $load]
      foreach side {max min} {
        lappend row [format %.5f [expr {[get_property $pin arrival_${side}_rise] - 1e9 * $rise_edge}]]
        lappend row [format %.5f [expr {[get_property $pin arrival_${side}_fall] - 1e9 * $fall_edge}]]
      }
      lappend row [format %.5f [get_property $pin slew_max_rise]] [format %.5f [get_property $pin slew_max_fall]]
      puts $table [join $row "\t"]
    }
  }
}
close $table
puts "views: $block $mode $corner, [llength $forwarded] forwarded clocks"

# ===============================================================
# Layout views and netlists, once a level
# ===============================================================
if {$::env(VIEWS_PHYSICAL)} {
  write_abstract_lef -bloat_occupied_layers $results/$block.lef

  # physical-only cells: fill, decap, tap and antenna diodes
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  puts "views: physical-only cells $physical"

  write_verilog $results/$block.routed.v
  write_verilog -remove_cells $physical $results/$block.v
}
