# ---------------------------------------------------------------
# setup.tcl : roc_partition libraries, corners and settings
# ---------------------------------------------------------------
set block     roc_partition
set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set results   $::env(RESULTS)

foreach script [lsort [glob $flow_dir/lib/*.tcl]] {
  source $script
}

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set std_dir   $kit/sg13g2_stdcell
set sram_dir  $kit/sg13g2_sram
set bank_cell  RM_IHPSG13_1P_256x32_c2_bm_bist
set table_cell RM_IHPSG13_1P_256x48_c2_bm_bist

# Layout views come from the platform where it has them, as sign-off
# reads them: its via rules are named otherwise than the kit's.
set platform_lef $::env(PLATFORM)/lef
set tech_lef     $platform_lef/sg13g2_tech.lef
set std_lef      $platform_lef/sg13g2_stdcell.lef
set macro_lefs   {}
foreach cell [list $bank_cell $table_cell] {
  if {[file exists $platform_lef/$cell.lef]} {
    lappend macro_lefs $platform_lef/$cell.lef
  } else {
    lappend macro_lefs $sram_dir/lef/$cell.lef
  }
}

set corner_libs [dict create \
  slow [list $std_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${bank_cell}_slow_1p08V_125C.lib \
             $sram_dir/lib/${table_cell}_slow_1p08V_125C.lib] \
  fast [list $std_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${bank_cell}_fast_1p32V_m55C.lib \
             $sram_dir/lib/${table_cell}_fast_1p32V_m55C.lib]]

set rc_script $::env(PLATFORM)/setRC.tcl

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
set func_sdc    [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/roc_partition.func.sdc"}]
set func160_sdc [expr {[info exists ::env(FUNC160_SDC)] ? $::env(FUNC160_SDC) : "constraints/roc_partition.func160.sdc"}]
set shift_sdc   [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/roc_partition.shift.sdc"}]

# Every setup check of the 160 MHz grade is tighter than its 140 MHz
# twin and hold is the same in both, so placement and repair work in
# func160 and the other modes are repaired for hold.
set optimize_mode  func160
set function_modes {func func160}

# ---------------------------------------------------------------
# Cells
# ---------------------------------------------------------------
set site            CoreSite
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
                     sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_16 sg13g2_inv_16}
set tie_low         {sg13g2_tielo L_LO}
set tie_high        {sg13g2_tiehi L_HI}
set port_buffer     sg13g2_buf_2

# plain flop to scan flop
set scan_map [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# ---------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------
set target_utilization 0.54
# routed cells over synthesized cells with scan twins, spare cells apart,
# in release 2.0's first layout (145,152 over 114,701 um2)
set growth_tree_repair 0.2655
set core_margin_x      1.92
set core_margin_y      3.78
set row_pitch          3.78

# what the top adds around four partitions (see the top floorplan)
set top_added_width    159.84
set top_added_height   105.84
set block_aspect       8.0

set macro_halo         5.0
set bank_channel       30.0
set table_clearance    40.0

# pins on the long lower edge face up or down, never sideways
set macro_orientations {R0 MX MY R180}

set scan_chains        4
set scan_exclude       {*first_stage*}

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Every net is repaired to one load under Liberty's limit of 8.
set load_limit [expr {[info exists ::env(LOAD_LIMIT)] ? $::env(LOAD_LIMIT) : 7}]
# group rows at most 80 sites long: three rows, 38.4 x 11.34 um
set spare_width        38.4
# the group's centre lies this far from the edge or the pins that
# place it (Specification, section 8)
set spare_edge_gap     25.0
set spare_output_x     -50.0
set spare_output_y     60.0
set spare_lane_x       0.37
set spare_lane_y       110.0

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
set min_route_layer Metal2
set max_route_layer Metal5
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place_density    0.62
set place_seed       1
set scan_band_height 40.0

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
set clock_ports      {clk_core clk_word clk_col}
set macro_clock_pin  A_CLK
set tree_fanout      $load_limit
set tree_max_skew    0.30
set tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_delay_cell  sg13g2_buf_2
set root_tolerance   0.05
set macro_clock_lead 0.30
set macro_lead_guard 0.05

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
set delay_cells       {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_margin      0.10
# After routing, cells on paths that keep at least this much setup
# slack in the optimize mode are sized down for power.
set recover_margin    0.30
# release 3.0's core outline, kept from release 4.0 on (153 rows)
set kept_core_width   1339.68
set kept_core_height  578.34
set hold_margin       0.06
set macro_hold_margin 0.15

# ---------------------------------------------------------------
# Routing stage
# ---------------------------------------------------------------
# Global-route capacity kept back per layer: Metal2 carries the pin
# access and is slowest to route in detail when crowded.
set layer_adjustments {Metal2 0.50 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set antenna_cell      sg13g2_antennanp
set antenna_margin    10
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules         $::env(PLATFORM)/rcx_patterns.rules
