# ---------------------------------------------------------------
# setup.tcl : roc_top libraries, corners and settings
# ---------------------------------------------------------------
set block     roc_top
set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set results   $::env(RESULTS)

foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}

proc top_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------
# Kit and partition views
# ---------------------------------------------------------------
set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set std_dir      $kit/sg13g2_stdcell
set abstract_dir [top_setting PARTITION_ABSTRACT $build_dir/roc_top/abstract]

# The platform's technology LEF names its generated vias as sign-off
# reads them, so both levels use it.
set tech_lef   $::env(PLATFORM)/lef/sg13g2_tech.lef
set std_lef    $::env(PLATFORM)/lef/sg13g2_stdcell.lef
set macro_lefs [list $abstract_dir/roc_partition.lef]

set corner_libs [dict create \
  slow [list $std_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $abstract_dir/slow/roc_partition.lib] \
  fast [list $std_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $abstract_dir/fast/roc_partition.lib]]

set rc_script $::env(PLATFORM)/setRC.tcl

# ---------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------
set netlist  [top_setting TOP_NETLIST $build_dir/roc_top/synth/roc_top.v]
set func_sdc    [top_setting FUNC_SDC constraints/roc_top.func.sdc]
set func160_sdc [top_setting FUNC160_SDC constraints/roc_top.func160.sdc]
set shift_sdc   [top_setting SHIFT_SDC constraints/roc_top.shift.sdc]

# Every setup check of the 160 MHz grade is tighter than its 140 MHz
# twin and hold is the same in both, so the stages work in func160.
set optimize_mode func160

# ---------------------------------------------------------------
# Cells
# ---------------------------------------------------------------
set site            CoreSite
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
                     sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_16 sg13g2_inv_16}
set port_buffer     sg13g2_buf_2

# plain flop to scan flop
set scan_map [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
# Registers kept out of the chains: the synchronizers, and the reset
# pipeline and hub stages, whose outputs clear other registers
# asynchronously. The dividers stay out as well, since the test muxes
# bypass them and they are clocked from the trunk taps, ahead of the
# leaf registers.
set scan_exclude {*first_stage* *_sync.* u_reset_tree.* u_hub*.reset_n* u_hub*.u_*_divider.*}
set scan_chains_per_quarter 4

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Every net is repaired to one load under Liberty's limit of 8.
set load_limit [expr {[info exists ::env(LOAD_LIMIT)] ? $::env(LOAD_LIMIT) : 7}]
# group rows of at most 80 sites (38.4 um) in the bands and 36 sites
# (17.28 um) in the 20 um columns; centres as offsets in um
set spare_width         38.4
set spare_column_width  17.28
set spare_column_rows   6
set spare_column_gap    75.0
set spare_band_y        30.0
set spare_slice_x       160.0
set spare_centre_x      {-200.0 60.0 220.0}
set spare_ring_x        2.0
set spare_ring_y        {0.28 0.72}

# ---------------------------------------------------------------
# Divider registers
# ---------------------------------------------------------------
# Two a hub, each an instantiated sg13g2_dfrbp_1 that simulation
# models apart. Repairs must neither resize nor replace them.
proc top_dividers {} {
  set dividers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_hub*.u_*_divider.u_flop [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
      error "divider [$inst getName] is a [[$inst getMaster] getName]"
    }
    lappend dividers [$inst getName]
  }
  if {[llength $dividers] != 10} {
    error "expected ten divider registers, found [llength $dividers]"
  }
  return $dividers
}

# ---------------------------------------------------------------
# Test mode buffers
# ---------------------------------------------------------------
# buffers and inverters that carry test_mode from its port
proc top_test_mode_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm test_mode] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
          || [$inst getName] in $cells} {
        continue
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {![llength $cells]} {
    error "test_mode reaches no buffer"
  }
  return $cells
}

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
set min_route_layer      Metal2
set max_route_layer      TopMetal1
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# ---------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------
# intermediate database of one step within a stage
proc top_save_step {step} {
  file mkdir $::results
  write_db  $::results/$::block.$step.odb
  write_def $::results/$::block.$step.def
}

proc top_load_stage {stage} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$::block/$stage/$::block.odb
  set_mode $::optimize_mode
  flow_read_constraints
}

# The 140 MHz grade and the shift mode beside the 160 MHz one, at
# every corner, so that repairs see all three. Their scenes are named
# CORNER_MODE. Commands go back to the 160 MHz mode.
set other_modes {func shift}

proc top_read_other_modes {} {
  foreach mode $::other_modes {
    set_mode $mode
    dict for {corner libs} $::corner_libs {
      define_scene ${corner}_$mode -mode $mode -liberty $libs
    }
    flow_read_sdc_strict [set ::${mode}_sdc]
    set_propagated_clock [all_clocks]
  }
  set_mode $::optimize_mode
}

# worst setup and hold slack of every mode and corner
proc top_report_scenes {} {
  set report [open $::results/reports/scenes.txt w]
  puts $report [format "%-12s %10s %10s %10s" scene setup_ns tns_ns hold_ns]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "%-12s %10.3f %10.3f %10.3f" $name [sta::worst_slack -max -scene $name] \
      [sta::total_negative_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  close $report
  puts [exec cat $::results/reports/scenes.txt]
}
