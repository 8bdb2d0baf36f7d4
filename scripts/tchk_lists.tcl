# ---------------------------------------------------------------
# tchk_lists.tcl : timing-check exclusion lists from the netlist
# ---------------------------------------------------------------
foreach name {TOP LIBS NETLISTS SDC OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
  set $name $::env($name)
}
foreach file [concat $LIBS $NETLISTS $SDC] {
  if {![file isfile $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}
file mkdir $OUT
file delete $OUT/exclusions.tsv $OUT/domains.tsv $OUT/released.tsv

# ===============================================================
# Design
# ===============================================================
foreach lib $LIBS {
  read_liberty $lib
}
foreach netlist $NETLISTS {
  read_verilog $netlist
}
link_design $TOP

# Only the clocks and the functional mode are needed: the case
# analysis on test_mode selects the divided and ring clocks at the
# multiplexers, as in operation.
read_sdc $SDC

# ===============================================================
# Cells with timing checks
# ===============================================================
# The check pins of each library cell come from its own check arcs:
# setup and hold on data pins, recovery and removal on asynchronous
# pins, each against a clock pin.
set data_roles  {setup hold}
set async_roles {recovery removal}
set cell_checks [dict create]
foreach lib_cell [get_lib_cells */*] {
  set checks [dict create clock {} data {} async {} clears {}]
  foreach arc_set [$lib_cell timing_arc_sets] {
    set role [$arc_set role]
    set from [get_name [$arc_set from]]
    set to   [get_name [$arc_set to]]
    if {$role in $data_roles || $role in $async_roles} {
      dict set checks clock [lsort -unique [concat [dict get $checks clock] $from]]
      set kind [expr {$role in $data_roles ? "data" : "async"}]
      dict set checks $kind [lsort -unique [concat [dict get $checks $kind] $to]]
    } elseif {$role eq "Reg Set/Clr"} {
      # an asynchronous pin that drives the output low is a clear
      foreach arc [$arc_set timing_arcs] {
        if {[$arc to_edge_name] eq "fall"} {
          dict set checks clears [lsort -unique [concat [dict get $checks clears] $from]]
        }
      }
    }
  }
  if {[llength [dict get $checks clock]]} {
    dict set cell_checks [get_name $lib_cell] $checks
  }
}

set check_cells [dict create]
dict for {ref checks} $cell_checks {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $ref" *] {
    dict set check_cells [get_full_name $cell] $ref
  }
}
if {[dict size $check_cells] == 0} {
  puts "Error: no cell with timing checks in $TOP"
  exit 1
}

# ===============================================================
# Clock families
# ===============================================================
# A family is the primary clock that a register's clock derives from.
# Generated clocks are followed to their master through the fan-in of
# their source, which passes the dividers at their clock pins.
set family_names {clk_core core clk_ring ring}

proc clock_family {clock} {
  global clock_families family_names
  set name [get_name $clock]
  if {[dict exists $clock_families $name]} {
    return [dict get $clock_families $name]
  }
  if {![get_property $clock is_generated]} {
    if {![dict exists $family_names $name]} {
      puts "Error: primary clock $name belongs to no family"
      exit 1
    }
    set family [dict get $family_names $name]
  } else {
    set families {}
    foreach source [get_property $clock sources] {
      foreach start [get_fanin -to $source -flat -startpoints_only] {
        foreach master [get_property $start clocks] {
          lappend families [clock_family $master]
        }
      }
    }
    set families [lsort -unique $families]
    if {[llength $families] != 1} {
      puts "Error: generated clock $name derives from '$families'"
      exit 1
    }
    set family [lindex $families 0]
  }
  dict set clock_families $name $family
  return $family
}
set clock_families [dict create]

# The family of a cell is that of the clocks at its clock pins; a cell
# whose clock pins carry no clock (a tied macro test port, a spare
# flop) has family none.
set cell_family [dict create]
set cell_clocks [dict create]
set cell_clock_pin [dict create]
dict for {cell ref} $check_cells {
  set families {}
  set clocks {}
  set clock_pins {}
  foreach pin_name [dict get $cell_checks $ref clock] {
    set pin [get_pins $cell/$pin_name]
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
      lappend families [clock_family $clock]
      lappend clock_pins $pin_name
    }
  }
  set families [lsort -unique $families]
  if {[llength $families] > 1} {
    puts "Error: $cell is clocked by more than one family ($families)"
    exit 1
  }
  dict set cell_family $cell [expr {[llength $families] ? [lindex $families 0] : "none"}]
  dict set cell_clocks $cell [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
  dict set cell_clock_pin $cell [expr {[llength $clock_pins] ? [join [lsort -unique $clock_pins] ,] : "-"}]
}

# ===============================================================
# Fan-in of the check pins
# ===============================================================
# Startpoints through combinational cells: ports, and the clock pins of
# cells with checks. A pin with no startpoint is tied.
proc startpoints {pin} {
  global check_cells
  set ports {}
  set cells {}
  set target [get_full_name $pin]
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    set name [get_full_name $start]
    if {$name eq $target} {
      continue
    }
    if {[get_property $start is_port]} {
      lappend ports $name
      continue
    }
    set cell [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $check_cells $cell]} {
      puts "Error: $target starts at $name, neither a port nor a register"
      exit 1
    }
    lappend cells $cell
  }
  return [list [lsort -unique $ports] [lsort -unique $cells]]
}

# Asynchronous pins first: the ports among their startpoints are the
# reset ports.
set async_start [dict create]
set reset_ports {}
dict for {cell ref} $check_cells {
  foreach pin_name [dict get $cell_checks $ref async] {
    set start [startpoints [get_pins $cell/$pin_name]]
    dict set async_start $cell $pin_name $start
    set reset_ports [lsort -unique [concat $reset_ports [lindex $start 0]]]
  }
}
if {[llength $reset_ports] == 0} {
  puts "Error: no port reaches an asynchronous pin"
  exit 1
}

# A register read by the other family in operation: its output reaches
# a data pin of that family other than a scan input.
set scan_data_pins {SCD}
set data_start [dict create]
set read_across [dict create]
dict for {cell ref} $check_cells {
  set family [dict get $cell_family $cell]
  foreach pin_name [dict get $cell_checks $ref data] {
    set start [startpoints [get_pins $cell/$pin_name]]
    dict set data_start $cell $pin_name $start
    if {$pin_name in $scan_data_pins} {
      continue
    }
    foreach source [lindex $start 1] {
      set source_family [dict get $cell_family $source]
      if {$source_family ne "none" && $family ne "none" && $source_family ne $family} {
        dict set read_across $source 1
      }
    }
  }
}

# ===============================================================
# Classification
# ===============================================================
# Reasons, each for a check that the block lets fail by design:
#   reset_sync_first    recovery and removal of a reset synchronizer's
#                       first register, released by the raw reset
#   raw_release         recovery and removal of a register that the raw
#                       reset releases while its data is its reset value
#   sync_first          setup and hold of a level synchronizer's first
#                       register, fed from the other family alone
#   held_word           setup and hold of a register that takes a word
#                       of the other family, held steady by the handshake
#   scan_crossing       setup and hold of a scan input fed from the other
#                       family; scan enable is low in operation, and in
#                       the shift mode clk_core clocks every register
proc foreign {cell sources} {
  global cell_family
  set family [dict get $cell_family $cell]
  set found {}
  foreach source $sources {
    set source_family [dict get $cell_family $source]
    if {$source_family ne $family && $source_family ne "none"} {
      lappend found $source
    }
  }
  return $found
}

proc is_clear {cell pin_name} {
  global check_cells cell_checks
  return [expr {$pin_name in [dict get $cell_checks [dict get $check_cells $cell] clears]}]
}

# A register whose data at the raw release is its reset value: its D
# pin is fed from one register cleared by the same raw reset, through
# buffers and an even number of inverters. These cells have one input
# each, so the cone is a chain and its polarity the parity of its
# inverters.
proc data_at_reset {cell port} {
  global check_cells cell_checks data_start async_start
  set async_pins [dict get $cell_checks [dict get $check_cells $cell] async]
  if {[llength $async_pins] != 1 || ![is_clear $cell [lindex $async_pins 0]] || ![dict exists $data_start $cell D]} {
    return 0
  }
  lassign [dict get $data_start $cell D] ports sources
  if {[llength $ports] || [llength $sources] != 1} {
    return 0
  }
  set source [lindex $sources 0]
  set source_async [dict get $cell_checks [dict get $check_cells $source] async]
  if {[llength $source_async] != 1 || ![is_clear $source [lindex $source_async 0]]} {
    return 0
  }
  if {[dict get $async_start $source [lindex $source_async 0]] ne [list [list $port] {}]} {
    return 0
  }

  set inversions 0
  foreach through [get_fanin -to [get_pins $cell/D] -flat -only_cells] {
    set through_name [get_full_name $through]
    if {$through_name eq $cell || $through_name eq $source} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects $through]
    if {[get_property $lib_cell is_inverter]} {
      incr inversions
    } elseif {![get_property $lib_cell is_buffer]} {
      return 0
    }
  }
  return [expr {$inversions % 2 == 0}]
}

# The D pin of a register whose data is tied
proc data_tied {cell} {
  global data_start
  if {![dict exists $data_start $cell D]} {
    return 0
  }
  lassign [dict get $data_start $cell D] ports sources
  return [expr {[llength $ports] == 0 && [llength $sources] == 0}]
}

# A level synchronizer's first register: its D comes from one register
# of the other family alone, and its output feeds only the D pin of one
# register of its own family, through buffers if any.
proc sync_first {cell} {
  global data_start check_cells cell_family
  if {![dict exists $data_start $cell D]} {
    return 0
  }
  lassign [dict get $data_start $cell D] ports sources
  if {[llength $ports] || [llength $sources] != 1 || [llength [foreign $cell $sources]] != 1} {
    return 0
  }
  set loads {}
  foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach end [get_fanout -from $output -flat -endpoints_only] {
      lappend loads $end
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  set load_cell [get_full_name [get_cells -of_objects $load]]
  return [expr {[dict exists $check_cells $load_cell] && [get_property $load lib_pin_name] eq "D"
                && [dict get $cell_family $load_cell] eq [dict get $cell_family $cell]}]
}

set exclusions {}
set released {}
set unreasoned {}
set cell_reset [dict create]
dict for {cell ref} $check_cells {
  dict set cell_reset $cell none

  # asynchronous pins
  foreach pin_name [dict get $cell_checks $ref async] {
    lassign [dict get $async_start $cell $pin_name] ports sources
    if {[llength $ports] == 0 && [llength $sources] == 0} {
      continue
    }
    if {[llength $ports] == 0 && [llength [foreign $cell $sources]] == 0} {
      dict set cell_reset $cell "released:[join [lmap source $sources {string map {/ .} $source}] ,]"
      lappend released [list $cell $pin_name $sources]
      continue
    }
    if {[llength $ports] != 1 || [llength $sources] != 0} {
      lappend unreasoned "$cell/$pin_name (reset from ports '$ports' and registers '$sources')"
      continue
    }
    set port [lindex $ports 0]
    dict set cell_reset $cell "raw:$port"
    if {[data_tied $cell]} {
      lappend exclusions [list $cell $pin_name $async_roles reset_sync_first $port]
    } elseif {[data_at_reset $cell $port]} {
      lappend exclusions [list $cell $pin_name $async_roles raw_release $port]
    } else {
      lappend unreasoned "$cell/$pin_name (raw release by $port, data not proven at its reset value)"
    }
  }

  # data pins
  foreach pin_name [dict get $cell_checks $ref data] {
    lassign [dict get $data_start $cell $pin_name] ports sources
    set reset_inputs {}
    foreach port $ports {
      if {$port in $reset_ports} {
        lappend reset_inputs $port
      }
    }
    set crossing [foreign $cell $sources]
    if {[llength $reset_inputs]} {
      lappend unreasoned "$cell/$pin_name (data from reset port '$reset_inputs')"
    } elseif {[llength $crossing] == 0} {
      continue
    } elseif {$pin_name eq "D" && [sync_first $cell]} {
      lappend exclusions [list $cell $pin_name $data_roles sync_first [lindex $crossing 0]]
    } elseif {$pin_name in $scan_data_pins} {
      lappend exclusions [list $cell $pin_name $data_roles scan_crossing [lindex $crossing 0]]
    } elseif {[llength $crossing] < [llength $sources]} {
      lappend exclusions [list $cell $pin_name $data_roles held_word [join $crossing ,]]
    } else {
      lappend unreasoned "$cell/$pin_name (data from the other family alone, no synchronizer)"
    }
  }
}

# ===============================================================
# Counts and cross-checks
# ===============================================================
set reason_counts [dict create reset_sync_first 0 raw_release 0 sync_first 0 held_word 0 scan_crossing 0]
set listed [dict create]
foreach entry $exclusions {
  lassign $entry cell pin_name roles reason source
  dict incr reason_counts $reason
  dict lappend listed "$reason $source" [string map {/ .} $cell]
}
set family_counts [dict create]
dict for {cell family} $cell_family {
  dict incr family_counts $family
}

puts "tchk_lists: [dict size $check_cells] cells with timing checks, reset ports: $reset_ports"
dict for {family count} $family_counts {
  puts [format "tchk_lists: family %-5s %6d cells" $family $count]
}
dict for {reason count} $reason_counts {
  puts [format "tchk_lists: reason %-17s %4d pins" $reason $count]
}
puts [format "tchk_lists: released by a synchronizer %4d pins" [llength $released]]
puts [format "tchk_lists: read by the other family   %4d cells" [dict size $read_across]]
foreach port $reset_ports {
  foreach reason {reset_sync_first raw_release} {
    set cells [expr {[dict exists $listed "$reason $port"] ? [lsort [dict get $listed "$reason $port"]] : {}}]
    puts "tchk_lists: $reason by $port ([llength $cells]):"
    foreach cell $cells {
      puts "  $cell"
    }
  }
}

set errors 0
foreach item $unreasoned {
  puts "Error: no reason for the check at $item"
  incr errors
}

# The reset tree of the specification: each reset port releases its
# synchronizer, and rst_n also the pipeline stage to each hub and the
# last stage in each hub.
set known [dict create \
  "reset_sync_first rst_n"      {u_reset_tree.u_core_sync.first_stage$_DFF_PN0_} \
  "reset_sync_first ring_rst_n" {u_reset_tree.u_ring_sync.first_stage$_DFF_PN0_} \
  "raw_release rst_n"           {u_reset_tree.u_core_sync.rst_n_out$_DFF_PN0_} \
  "raw_release ring_rst_n"      {u_reset_tree.u_ring_sync.rst_n_out$_DFF_PN0_}]
foreach hub {0 1 2 3 4} {
  dict lappend known "raw_release rst_n" "u_reset_tree.hub_stage_n\[$hub\]\$_DFF_PN0_" "u_hub$hub.reset_n\$_DFF_PN0_"
}
dict for {key cells} $known {
  set found [expr {[dict exists $listed $key] ? [lsort [dict get $listed $key]] : {}}]
  if {$found ne [lsort $cells]} {
    puts "Error: $key lists [llength $found] registers, the reset tree has [llength $cells]"
    incr errors
  }
}
if {$errors} {
  exit 1
}

# ===============================================================
# Output
# ===============================================================
set channel [open $OUT/exclusions.tsv w]
puts $channel "instance\tcell\tpin\tchecks\treason\tsource"
foreach entry [lsort -index 0 $exclusions] {
  lassign $entry cell pin_name roles reason source
  puts $channel "[string map {/ .} $cell]\t[dict get $check_cells $cell]\t$pin_name\t[join $roles ,]\t$reason\t[string map {/ .} $source]"
}
close $channel

set channel [open $OUT/domains.tsv w]
puts $channel "instance\tcell\tclock_pin\tclocks\tfamily\treset\tread_across"
foreach cell [lsort [dict keys $check_cells]] {
  set across [expr {[dict exists $read_across $cell] ? "yes" : "no"}]
  puts $channel "[string map {/ .} $cell]\t[dict get $check_cells $cell]\t[dict get $cell_clock_pin $cell]\t[dict get $cell_clocks $cell]\t[dict get $cell_family $cell]\t[dict get $cell_reset $cell]\t$across"
}
close $channel

set channel [open $OUT/released.tsv w]
puts $channel "instance\tpin\treleased_by"
foreach entry [lsort -index 0 $released] {
  lassign $entry cell pin_name sources
  puts $channel "[string map {/ .} $cell]\t$pin_name\t[join [lmap source $sources {string map {/ .} $source}] ,]"
}
close $channel
puts "tchk_lists: lists written to $OUT"
