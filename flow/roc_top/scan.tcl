# ---------------------------------------------------------------
# scan.tcl : roc_top chain assignment and stitching
# ---------------------------------------------------------------

# {inst x y}, the centre of the cell in um
proc top_scan_item {inst} {
  set box [$inst getBBox]
  return [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc top_scan_port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# quarter of a register of the quarter's own blocks, or ""
proc top_scan_quarter {name} {
  if {[regexp {^u_(?:hub|framer_slice|array_control)([0-3])\.} $name -> quarter]} {
    return $quarter
  }
  return ""
}

# port or cell that drives the clock pin, read before the tree is built
proc top_scan_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      # a register behind a clock gate runs on the gate's clock
      if {[string match sg13g2_*gcp_* [[$driver getMaster] getName]]} {
        return [top_scan_clock_source $driver]
      }
      return [$driver getName]
    }
  }
  return ""
}

# items in the order of a walk from (x, y) to the nearest one left
proc top_scan_walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item  [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item inst x y
  }
  return $order
}

proc top_scan_names {items} {
  return [lmap item $items {[lindex $item 0] getName}]
}

# ---------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------
# Chain 4Q+c runs from scan_in[4Q+c] through chain c of partition Q,
# whose scan input stays on the port as in the RTL, and then through
# top registers to scan_out[4Q+c]. Each chain takes a share of its own quarter's
# registers (hub, framer slice, array control), split by x, and the
# shared registers fill every chain up to one length: the ring
# master's from quarter 0 on, then the centre's in order of x.
#
# In the functional mode the ring registers run on clk_ring, which is
# bounded only against clk_core itself. Each ring segment is entered
# and left through a core port register (clk_core), so that no scan
# path joins clk_ring to a divided clock or to a port.
proc top_scan_stitch {per_quarter report_file} {
  set block [ord::get_db_block]

  # registers by group
  set own    [dict create 0 {} 1 {} 2 {} 3 {}]
  set ring   {}
  set core   {}
  set shared {}
  set total  0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [flow_is_spare [$inst getName]]} {
      continue
    }
    incr total
    set name    [$inst getName]
    set item    [top_scan_item $inst]
    set quarter [top_scan_quarter $name]
    if {$quarter ne ""} {
      dict lappend own $quarter $item
    } elseif {[top_scan_clock_source $inst] eq "u_ring_clock_mux.u_mux"} {
      lappend ring $item
    } elseif {[top_scan_clock_source $inst] eq "clk_core"} {
      lappend core $item
    } else {
      lappend shared $item
    }
  }
  puts [format "scan registers: %d, own %s, ring %d, on clk_core %d, other shared %d" $total \
    [join [lmap quarter {0 1 2 3} {llength [dict get $own $quarter]}] /] \
    [llength $ring] [llength $core] [llength $shared]]

  # lengths and own shares
  set chain_count [expr {4 * $per_quarter}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  }
  foreach quarter {0 1 2 3} {
    set items [lsort -real -index 1 [dict get $own $quarter]]
    set count [llength $items]
    for {set part 0} {$part < $per_quarter} {incr part} {
      set chain [expr {$per_quarter * $quarter + $part}]
      set own_part($chain) [lrange $items [expr {$part * $count / $per_quarter}] \
                                          [expr {($part + 1) * $count / $per_quarter - 1}]]
      set room($chain) [expr {$length($chain) - [llength $own_part($chain)]}]
      if {$room($chain) < 0} {
        error "scan chain $chain: [llength $own_part($chain)] own registers, over its length $length($chain)"
      }
    }
  }

  # ring master, between two core port registers
  set ring [lsort -real -index 2 $ring]
  set core [lsort -real -index 1 $core]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ring_part($chain) {}
    set gates($chain) {}
    set take [expr {min([llength $ring], $room($chain) - 2)}]
    if {$take <= 0} {
      continue
    }
    if {[llength $core] < 2} {
      error "scan chain $chain: no core port register left to enter and leave the ring master"
    }
    set ring_part($chain) [lrange $ring 0 [expr {$take - 1}]]
    set ring [lrange $ring $take end]
    set gates($chain) [lrange $core 0 1]
    set core [lrange $core 2 end]
    set room($chain) [expr {$room($chain) - $take - 2}]
  }
  if {[llength $ring] > 0} {
    error "scan: [llength $ring] ring master registers found no chain"
  }

  # centre registers by x
  set shared [lsort -real -index 1 [concat $core $shared]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set shared_part($chain) [lrange $shared 0 [expr {$room($chain) - 1}]]
    set shared [lrange $shared $room($chain) end]
  }
  if {[llength $shared] > 0} {
    error "scan: [llength $shared] shared registers found no chain"
  }

  # order and connections
  set report [open $report_file w]
  puts $report [format "%-5s %-16s %5s %5s %5s %6s %5s  %-44s %s" chain from top ring gates centre own first last]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set quarter [expr {$chain / $per_quarter}]
    set part    [expr {$chain % $per_quarter}]
    set pin     [[$block findInst u_partition$quarter] findITerm "scan_out\[$part\]"]
    lassign [top_scan_port_point "scan_out\[$chain\]"] x y

    set order {}
    if {[llength $ring_part($chain)] > 0} {
      lassign $gates($chain) enter leave
      lappend order $enter {*}[top_scan_walk $ring_part($chain) [lindex $enter 1] [lindex $enter 2]] $leave
      lassign $leave inst x y
    }
    set order [concat $order [top_scan_walk $shared_part($chain) $x $y]]
    if {[llength $order] > 0} {
      lassign [lindex $order end] inst x y
    }
    set order [concat $order [top_scan_walk $own_part($chain) $x $y]]

    # walked from the port, stitched from the partition
    set order [lreverse $order]
    set net [$pin getNet]
    set port_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
      }
    }
    if {[llength $port_loads] != 1} {
      error "scan chain $chain: u_partition$quarter/scan_out\[$part\] drives [llength $port_loads] loads, not its port buffer alone"
    }
    foreach item $order {
      set inst [lindex $item 0]
      [$inst findITerm SCD] connect $net
      set net [flow_pin_net $inst Q "scan_q_[$inst getName]"]
    }
    set port_load [lindex $port_loads 0]
    $port_load disconnect
    $port_load connect $net

    set names [top_scan_names $order]
    puts $report [format "%-5d %-16s %5d %5d %5d %6d %5d  %-44s %s" $chain u_partition$quarter/$part \
      [llength $order] [llength $ring_part($chain)] [llength $gates($chain)] \
      [llength $shared_part($chain)] [llength $own_part($chain)] [lindex $names 0] [lindex $names end]]
    lappend lengths [llength $order]
  }
  close $report
  puts "scan chains: $lengths"
  return $lengths
}

# ---------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------
# The loads of net are split, along the longer side of their spread,
# into groups behind new buffers, as few at each level as lets every
# buffer at the last level drive fanout loads. The placer places the
# buffers. Returns the tree's nets and buffers by name.
proc top_scan_enable_tree {net fanout buffer} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set ::top_scan_enable_cells {}
  set ::top_scan_enable_nets [list [$net getName]]
  top_scan_enable_split $net $loads $fanout $buffer
  puts "scan enable tree: [llength $loads] loads, [llength $::top_scan_enable_cells] buffers"
  return [list $::top_scan_enable_nets $::top_scan_enable_cells]
}

proc top_scan_enable_split {net loads fanout buffer} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads  [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set span 1
  while {$span * $fanout < $count} {
    set span [expr {$span * $fanout}]
  }
  set groups [expr {int(ceil($count / double($span)))}]
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set name scan_enable_[llength $::top_scan_enable_cells]
    lappend ::top_scan_enable_cells $name
    set inst    [odb::dbInst_create $block $master $name]
    set branch  [odb::dbNet_create $block ${name}_net]
    lappend ::top_scan_enable_nets ${name}_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    top_scan_enable_split $branch $part $fanout $buffer
  }
}

# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------
# Every scan flop has its scan data and enable connected, and the top
# segments of the chains differ by one register at most.
proc top_scan_check {lengths} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [flow_is_spare [$inst getName]]} {
      continue
    }
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open [$inst getName]/$pin
      }
    }
  }
  if {[llength $open] > 0} {
    error "scan: [llength $open] open scan pins, first [lindex $open 0]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    error "scan: chain segments differ by $spread registers: $lengths"
  }
}
