# ---------------------------------------------------------------
# common.tcl : loading, saving and reporting a stage
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Kit and corners
# ---------------------------------------------------------------
proc flow_read_kit {} {
  read_lef $::tech_lef
  read_lef $::std_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# A block whose setup is tightest in another mode than func names it
# as optimize_mode, and its stages are timed in that mode.
proc flow_read_constraints {} {
  if {[info exists ::optimize_mode]} {
    flow_read_mode $::optimize_mode
  } else {
    flow_read_sdc_strict $::func_sdc
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_script
  set_dont_use $::layout_dont_use
  # one load under Liberty's 8, so that a metal-only change can add one
  if {[info exists ::load_limit]} {
    set_max_fanout $::load_limit [current_design]
  }
}

# ---------------------------------------------------------------
# Stage results
# ---------------------------------------------------------------
proc flow_save {} {
  file mkdir $::results
  write_db  $::results/$::block.odb
  write_def $::results/$::block.def
  write_verilog $::results/$::block.v
  write_sdc $::results/$::block.sdc
}

proc flow_report {stage} {
  set reports $::results/reports
  file mkdir $reports

  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 3 > $reports/setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set stats [flow_cell_stats]
  set summary [open $reports/summary.txt w]
  puts $summary [format "%-22s %s" stage $stage]
  puts $summary [format "%-22s %.3f" setup_wns_ns $wns]
  puts $summary [format "%-22s %.3f" setup_tns_ns $tns]
  puts $summary [format "%-22s %.3f" hold_wns_ns $hold_wns]
  dict for {key value} $stats {
    puts $summary [format "%-22s %s" $key $value]
  }
  close $summary
  puts [exec cat $reports/summary.txt]
}

# cell counts and utilization over the core; spare cells are counted
# apart but take their share of the core
proc flow_cell_stats {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set buffers 0
  set spare_cells 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[flow_is_spare [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    incr cells
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
      incr flops
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
      incr buffers
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  return [dict create \
    core_area_um2   [format %.0f $core_area] \
    cells           $cells \
    cell_area_um2   [format %.0f $cell_area] \
    flops           $flops \
    scan_flops      $scan_flops \
    buffers         $buffers \
    spare_cells     $spare_cells \
    spare_area_um2  [format %.0f $spare_area] \
    macros          $macros \
    macro_area_um2  [format %.0f $macro_area] \
    utilization_pct [format %.2f $utilization]]
}
