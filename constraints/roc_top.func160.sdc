# ---------------------------------------------------------------
# roc_top.func160.sdc : top-level constraints, 160 MHz grade
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================
set core_period 6.25
set col_period  [expr {4 * $core_period}]
set ring_period 100.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# ---------------------------------------------------------------
# Divided clocks, one pair per hub
# ---------------------------------------------------------------
# Declared on the test clock muxes after the dividers, since the
# clock tree builder cannot start from a register's own output.
foreach hub {0 1 2 3 4} {
  create_generated_clock -name clk_word_$hub -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_pins u_hub$hub.u_word_mux.u_mux/X]
  create_generated_clock -name clk_col_$hub  -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [get_pins u_hub$hub.u_col_mux.u_mux/X]
}

# ---------------------------------------------------------------
# Forwarded clocks, one pair per quarter
# ---------------------------------------------------------------
foreach quarter {0 1 2 3} {
  create_generated_clock -name clk_word_out$quarter -source [get_pins u_hub$quarter.u_word_mux.u_mux/X] \
    -master_clock clk_word_$quarter -divide_by 1 -combinational [get_ports "clk_word_out\[$quarter\]"]
  create_generated_clock -name clk_col_out$quarter  -source [get_pins u_hub$quarter.u_col_mux.u_mux/X] \
    -master_clock clk_col_$quarter  -divide_by 1 -combinational [get_ports "clk_col_out\[$quarter\]"]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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
# In functional operation the hub and ring muxes pass the divided
# and ring clocks, and scan enable is low. Shift and capture paths
# are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ===============================================================
# Drivers and loads
# ===============================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports ring_out]

# ===============================================================
# Port budgets
# ===============================================================
proc port_bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return [get_ports $names]
}

# ---------------------------------------------------------------
# clk_col_outQ: ADC inputs and array control
# ---------------------------------------------------------------
# Array control is due 11.4 ns before the array's next clk_col edge
set array_delay 11.4

foreach quarter {0 1 2 3} {
  set adc_ports [concat \
    [port_bits adc_high [expr {96 * $quarter}] 96] \
    [port_bits adc_low  [expr {96 * $quarter}] 96] \
    [port_bits adc_flag [expr {16 * $quarter}] 16]]
  set array_ports [port_bits array_ctl [expr {6 * $quarter}] 6]

  set_input_delay  -clock clk_col_out$quarter -max 11.4         $adc_ports
  set_input_delay  -clock clk_col_out$quarter -min 2.0          $adc_ports
  set_output_delay -clock clk_col_out$quarter -max $array_delay $array_ports
  set_output_delay -clock clk_col_out$quarter -min 0.0          $array_ports
}

# ---------------------------------------------------------------
# clk_word_outQ: lanes
# ---------------------------------------------------------------
foreach quarter {0 1 2 3} {
  set lane_ports [port_bits lane_data [expr {64 * $quarter}] 64]

  set_output_delay -clock clk_word_out$quarter -max  6.4 $lane_ports
  set_output_delay -clock clk_word_out$quarter -min -1.0 $lane_ports
}

# ---------------------------------------------------------------
# clk_ring: ring
# ---------------------------------------------------------------
set_input_delay  -clock clk_ring -max 50.0 [get_ports ring_in]
set_input_delay  -clock clk_ring -min 0.0  [get_ports ring_in]
set_output_delay -clock clk_ring -max 50.0 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0.0  [get_ports ring_out]

# ---------------------------------------------------------------
# clk_core: scan
# ---------------------------------------------------------------
# The tester's scan ports count from the registers' mean clock,
# which exists only once the tree is built.
set core_clock [list -clock clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source /opt/signoff/sdc.tcl
  set core_clock [at_mean_arrival clk_core]
}

set_input_delay  {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0                         [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0                         [get_ports {scan_out[*]}]

# ===============================================================
# Asynchronous crossings
# ===============================================================
# Both resets assert asynchronously and are released through
# reset synchronizers, so only the path delay is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring requests reach the core through the request synchronizer,
# and the held command and data are taken only after it, so the
# bound keeps those words ahead of the synchronized request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Acknowledge and core_ready reach the ring through synchronizers,
# and the response is taken only after the acknowledge, so the
# bound keeps it ahead of the synchronized acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
