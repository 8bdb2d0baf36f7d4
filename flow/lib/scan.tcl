# ---------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by odb
# ---------------------------------------------------------------

# connection of one pin, made or reused
proc flow_pin_net {inst pin_name net_name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------
# Swap
# ---------------------------------------------------------------
# Every mapped flop is rebuilt as its scan twin under the same name and
# connections, with SCE on the scan enable; SCD stays open until the
# chains are stitched. Excluded names (synchronizer first stages) keep
# their plain flop, so that no chain enters or leaves them.
proc flow_scan_swap {scan_map exclude enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $old_name]} {
      continue
    }
    set name [$inst getName]
    if {[flow_is_spare $name]} {
      continue
    }
    if {[flow_name_matches $name $exclude]} {
      lappend kept $name
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $old_name]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops, [llength $kept] kept plain"
  foreach name $kept {
    puts "  kept plain: $name"
  }
  return $swapped
}

# ---------------------------------------------------------------
# Clock domain of a flop
# ---------------------------------------------------------------
# Follows the clock back through gates and buffers to a port.
proc flow_clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return none
    }
  }
  return none
}

# ---------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------
# Chains take equal shares of the flops in strips from left to right.
# Inside a strip each clock domain in turn runs up the left half and
# down the right half in rows of band_height, so a chain starts and
# ends near the scan ports at the bottom and changes domain at most
# twice.
proc flow_scan_stitch {chain_count in_port out_port band_height domain_order} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![flow_is_spare [$inst getName]]} {
      set location [$inst getLocation]
      set domain [flow_clock_root [$inst findITerm CLK]]
      set rank [lsearch -exact $domain_order $domain]
      if {$rank < 0} {
        set rank [llength $domain_order]
      }
      lappend flops [list $inst [expr {[lindex $location 0] / double($dbu)}] \
                                [expr {[lindex $location 1] / double($dbu)}] $rank]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set lengths {}

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 1]

    set order {}
    foreach rank [lsort -integer -unique [lmap flop $strip {lindex $flop 3}]] {
      set up {}
      set down {}
      foreach flop $strip {
        if {[lindex $flop 3] != $rank} {
          continue
        }
        set band [expr {int([lindex $flop 2] / $band_height)}]
        set key [list {*}$flop $band]
        if {[lindex $flop 1] < $middle} {
          lappend up $key
        } else {
          lappend down $key
        }
      }
      lappend order {*}[flow_snake $up increasing]
      lappend order {*}[flow_snake $down decreasing]
    }

    set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $net
      set net [flow_pin_net $inst Q "scan_q_[$inst getName]"]
    }
    flow_connect_output "${out_port}\[$chain\]" $net
    lappend lengths [llength $order]
  }
  puts "scan chains: $lengths"
  return $lengths
}

# serpentine order of {inst x y rank band} items
proc flow_snake {items direction} {
  set bands [lsort -integer -unique [lmap item $items {lindex $item 4}]]
  if {$direction eq "decreasing"} {
    set bands [lreverse $bands]
  }
  set order {}
  set turn 0
  foreach band $bands {
    set row [lsearch -all -inline -index 4 -integer $items $band]
    set row [lsort -real -index 1 $row]
    if {$turn % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr turn
  }
  return $order
}

# moves an output port onto net, dropping the tie logic that drove it
proc flow_connect_output {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL"} {
    flow_remove_dead_driver $old_net
  }
}

proc flow_remove_dead_driver {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      flow_remove_dead_driver $input
    }
  }
}
