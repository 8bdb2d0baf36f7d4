# ---------------------------------------------------------------
# roc_partition.func.sdc : partition constraints, functional mode
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================
# The hub divides clk_core and aligns the three rising edges at
# these ports, so the clocks share one origin and every path among
# them is a single-period path at its tightest edge pair.
set core_period 7.1429
set word_period [expr {2 * $core_period}]
set col_period  [expr {4 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_word -period $word_period [get_ports clk_word]
create_clock -name clk_col  -period $col_period  [get_ports clk_col]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------
# Crossings among the port clocks
# ---------------------------------------------------------------
# The ports are timed as if their edges came together, but at the top
# each pin has its own branch from the hub's tap. On the routed top,
# the late arrival at one pin less the early arrival at another, after
# the credit for the shared trunk, came to 0.26 ns at the slow corner
# and 0.11 ns at the fast one. About 0.15 ns of it is the 5% derates
# on the 1.5 ns of branch the two do not share, the rest is the pins'
# misalignment, up to 0.06 ns. Flat timing lost another 0.05 ns, from
# pin slews that differ from this block's port drivers. With the
# specification's 0.05 ns, hold on a crossing takes 0.36 ns.
# It is set on the pairs with register-to-register paths. From
# clk_core to clk_col and from clk_word to clk_core only ports start
# (scan_in, rst_n, row_start), and the top times those at its pins.
set crossing_hold  0.36
set crossing_pairs {clk_core clk_word  clk_col clk_core  clk_word clk_col  clk_col clk_word}
foreach {launch capture} $crossing_pairs {
  set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] $crossing_hold
}

# ===============================================================
# Variation
# ===============================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===============================================================
# Mode
# ===============================================================
# Scan enable is low in functional operation. It also holds the
# clock gates' test enable, so shift paths and the gates' test
# arcs are timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low as well; with scan_en it opens every clock gate.
set_case_analysis 0 [get_ports test_mode]

# ===============================================================
# Drivers and loads
# ===============================================================
# The block's timing views are written with ::views_without_drivers
# set, because a driver on the clock ports would enter every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ===============================================================
# Port budgets
# ===============================================================
# Every budget counts from the edge at the partition's own clock
# port, where the top's timing view of the block starts.

# ---------------------------------------------------------------
# clk_col: ADC groups and sequencer markers
# ---------------------------------------------------------------
# The array's window (2.0 to 11.4 ns after clk_col_out at the top
# edge) arrives up to 1.4 ns later here: 1.0 ns for the forwarded
# clock's run from the hub to the top edge and 0.4 ns for the top
# band's buffer.
set adc_ports [get_ports {adc_high[*] adc_low[*] adc_flag[*]}]
set seq_ports [get_ports {seq_valid seq_row_first seq_burst_first seq_swap}]

set_input_delay -clock clk_col -max 12.8                       $adc_ports
set_input_delay -clock clk_col -min 2.0                        $adc_ports
set_input_delay -clock clk_col -max [expr {0.5 * $col_period}] $seq_ports
set_input_delay -clock clk_col -min 0.0                        $seq_ports

# ---------------------------------------------------------------
# clk_word: framer handshake and row words
# ---------------------------------------------------------------
# The read control takes row_start at the next clk_core edge (W+1),
# so the input gets a quarter of clk_word, half of clk_core.
set row_inputs  [get_ports row_start]
set row_outputs [get_ports {row_ready row_valid row_data[*]}]

set_input_delay  -clock clk_word -max [expr {0.25 * $word_period}] $row_inputs
set_input_delay  -clock clk_word -min 0.0                          $row_inputs
set_output_delay -clock clk_word -max [expr {0.5 * $word_period}]  $row_outputs
set_output_delay -clock clk_word -min 0.0                          $row_outputs

# ---------------------------------------------------------------
# clk_core: pedestal writes, configuration and scan
# ---------------------------------------------------------------
set core_inputs  [get_ports {ped_req ped_column[*] ped_gain ped_data[*] cfg_ratio[*]}]
set core_outputs [get_ports {ped_ack ped_half scan_out[*]}]

set_input_delay  -clock clk_core -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay  -clock clk_core -min 0.0                         $core_inputs

# scan_in counts from this block's registers' mean clock, as the top's
# scan budget counts from its own. The two mean clocks lie within
# 0.1 ns of each other and the top's port buffer and wire add up to
# 0.9 ns, so the top's half period gets 1.2 ns more. Counted from the
# pin, a minimum right at the fast corner had the slow corner's hold
# repair put two delay cells in front of every chain, which the
# functional modes paid for in setup.
set scan_clock [list -clock clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source /opt/signoff/sdc.tcl
  set scan_clock [at_mean_arrival clk_core]
}
set_input_delay  {*}$scan_clock -max [expr {0.5 * $core_period + 1.2}] [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 0.0                                [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay -clock clk_core -min 0.0                         $core_outputs

# ---------------------------------------------------------------
# clk_core: reset
# ---------------------------------------------------------------
# The hub releases rst_n from a register on its trunk tap, clocked
# up to 0.8 ns ahead of this port, so release can arrive before the
# port's edge. The partition's reset tree must cover that removal.
set_input_delay -clock clk_core -max  1.0 [get_ports rst_n]
set_input_delay -clock clk_core -min -0.8 [get_ports rst_n]
