// ---------------------------------------------------------------
// roc_partition_tb.sv : partition workload, stalls and resets
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module roc_partition_tb #(
  parameter int LANES = 4
);

  import roc_model_pkg::*;

  localparam bit EMBEDDED = 1'b0;

  // ===============================================================
  // Bench and partition under test
  // ===============================================================

  `include "tb/roc_partition_bench.svh"

  roc_partition #(.LANES(LANES)) dut (
    .clk_core        (clk_core),
    .clk_word        (clk_word),
    .clk_col         (clk_col),
    .rst_n           (rst_n),
    .adc_high        (adc_high),
    .adc_low         (adc_low),
    .adc_flag        (adc_flag),
    .seq_valid       (seq_valid),
    .seq_row_first   (seq_row_first),
    .seq_burst_first (seq_burst_first),
    .seq_swap        (seq_swap),
    .row_ready       (row_ready),
    .row_start       (row_start),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .ped_req         (ped_req),
    .ped_column      (ped_column),
    .ped_gain        (ped_gain),
    .ped_data        (ped_data),
    .ped_ack         (ped_ack),
    .ped_half        (ped_half),
    .cfg_ratio       (cfg_ratio),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out)
  );

endmodule
