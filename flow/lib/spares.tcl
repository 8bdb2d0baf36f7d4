# ---------------------------------------------------------------
# spares.tcl : spare-cell groups of a metal-only change
# ---------------------------------------------------------------
# A group is the instance u_spare_<site> of roc_spare_group; its kit
# cells are named u_spare_<site>.u_*. Every step that collects flops
# or registers leaves these out by name.

set spare_pattern u_spare_*

proc flow_is_spare {name} {
  return [string match "$::spare_pattern.*" $name]
}

# group name to its instances, sorted by group
proc flow_spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[flow_is_spare $name]} {
      dict lappend groups [lindex [split $name .] 0] $inst
    }
  }
  return $groups
}

# cells in the order they fill rows: flops, then the larger gates, then
# ties and diodes in the gaps
proc flow_spare_order {insts} {
  set keyed {}
  foreach inst $insts {
    set master [$inst getMaster]
    set rank [expr {[string match sg13g2_sdf* [$master getName]] ? 0 : 1}]
    lappend keyed [list $inst $rank [$master getWidth] [$inst getName]]
  }
  set keyed [lsort -dictionary -index 3 $keyed]
  set keyed [lsort -integer -decreasing -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
# Places one group as a fixed cluster with its lower left corner at
# (x, y) um, in rows of at most max_width um filled first-fit, and
# fails if a cell would leave the rows or overlap a macro or another
# fixed cell. Gates and ties become dont_touch, and so do the group's
# own nets, so that repair neither buffers a tie net nor replaces a tie
# cell; the flops do not, since the tree builder stops on a dont_touch
# flop.
proc flow_place_spare_group {group insts x y max_width} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set x0 [expr {round($x * $dbu)}]
  set y0 [expr {round($y * $dbu)}]
  set limit [expr {round($max_width * $dbu)}]
  set row0 [flow_spare_row_at $x0 $y0]
  if {$row0 eq ""} {
    error "spare group $group: no row at ($x, $y) um"
  }
  set site_width [[$row0 getSite] getWidth]
  set row_height [[$row0 getSite] getHeight]
  set x0 [expr {[[$row0 getBBox] xMin] + (($x0 - [[$row0 getBBox] xMin]) / $site_width) * $site_width}]
  set y0 [[$row0 getBBox] yMin]

  set fill {}
  set placed {}
  foreach inst [flow_spare_order $insts] {
    set width [[$inst getMaster] getWidth]
    set row_index -1
    for {set index 0} {$index < [llength $fill]} {incr index} {
      if {[lindex $fill $index] + $width <= $limit} {
        set row_index $index
        break
      }
    }
    if {$row_index < 0} {
      lappend fill 0
      set row_index [expr {[llength $fill] - 1}]
    }
    set cx [expr {$x0 + [lindex $fill $row_index]}]
    set cy [expr {$y0 + $row_index * $row_height}]
    set row [flow_spare_row_at $cx $cy]
    if {$row eq "" || [[$row getBBox] xMax] < $cx + $width} {
      error "spare group $group: [$inst getName] at ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy]) um is off the rows"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    lset fill $row_index [expr {[lindex $fill $row_index] + $width}]
    lappend placed $inst
  }

  foreach inst $placed {
    flow_spare_clear_of $group $inst
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial] && [flow_spare_net_is_own $net $group]} {
        $net setDoNotTouch 1
      }
    }
  }
  set box [flow_spare_box $placed]
  return [list [ord::dbu_to_microns [lindex $box 0]] [ord::dbu_to_microns [lindex $box 1]] \
               [ord::dbu_to_microns [lindex $box 2]] [ord::dbu_to_microns [lindex $box 3]] [llength $fill]]
}

proc flow_spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

# a net whose pins all lie in one group
proc flow_spare_net_is_own {net group} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[lindex [split [[$iterm getInst] getName] .] 0] ne $group} {
      return 0
    }
  }
  return 1
}

proc flow_spare_clear_of {group inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    if {![[$other getMaster] isBlock] && ![$other isFixed]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "spare group $group: [$inst getName] overlaps [$other getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$box xMin] < [$bbox xMax] && [$bbox xMin] < [$box xMax] &&
        [$box yMin] < [$bbox yMax] && [$bbox yMin] < [$box yMax]} {
      error "spare group $group: [$inst getName] lies in a placement blockage"
    }
  }
}

proc flow_spare_box {insts} {
  set x0 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Places every group at its site, given as a dict of group name to
# {x y max_width} (lower left corner, um), and writes the map. A group
# without a site, or a site without a group, fails.
proc flow_place_spares {sites report} {
  set groups [flow_spare_groups]
  set missing {}
  foreach group [dict keys $groups] {
    if {![dict exists $sites $group]} {
      lappend missing "$group has no site"
    }
  }
  foreach group [dict keys $sites] {
    if {![dict exists $groups $group]} {
      lappend missing "site $group has no group in the netlist"
    }
  }
  if {[llength $missing] > 0} {
    error "spare groups:\n[join $missing \n]"
  }
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel "group\tcells\tx0_um\ty0_um\tx1_um\ty1_um\trows"
  foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $sites $group] x y max_width
    set insts [dict get $groups $group]
    lassign [flow_place_spare_group $group $insts $x $y $max_width] x0 y0 x1 y1 rows
    puts $channel [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%d" $group [llength $insts] $x0 $y0 $x1 $y1 $rows]
  }
  close $channel
  puts "spare groups: [dict size $groups] placed, [llength [join [dict values $groups]]] cells"
}
