// ---------------------------------------------------------------
// roc_gating_trace.sv : port and SRAM write traces of one run
// ---------------------------------------------------------------
`timescale 1ns / 1ps

package roc_gating_trace_pkg;

  int trace_file  = 0;
  bit trace_tried = 1'b0;

  // every recorder of the run writes to the file named by +gating_trace
  function automatic int trace_handle();
    string name;
    if (!trace_tried) begin
      trace_tried = 1'b1;
      if ($value$plusargs("gating_trace=%s", name)) begin
        trace_file = $fopen(name, "w");
        if (trace_file == 0) $display("GATING ERROR: cannot open the trace %s", name);
      end
    end
    return trace_file;
  endfunction

endpackage

// ===============================================================
// Port recorder
// ===============================================================

// A line is written at the first edge and at every edge at which a
// value differs from the edge before, with the edge's number, so the
// file gives the values at every edge. The last line gives the count.
module roc_gating_recorder #(
  parameter int    WIDTH = 1,
  parameter string CLOCK = "clk_core"
) (
  input logic             clock,
  input logic [WIDTH-1:0] values
);

  import roc_gating_trace_pkg::*;

  string            scope;
  longint           edges = 0;
  logic [WIDTH-1:0] previous;

  // %m is taken outside any named block, which would add a level
  initial scope = $sformatf("%m");

  always @(posedge clock) begin
    int file;
    file = trace_handle();
    if (file != 0 && (edges == 0 || values !== previous))
      $fwrite(file, "P %s %s %0d %0.3f %h\n", scope, CLOCK, edges, $realtime, values);
    previous = values;
    edges++;
  end

  final begin
    int file;
    file = trace_handle();
    if (file != 0) begin
      $fwrite(file, "E %s %s %0d\n", scope, CLOCK, edges);
      $fflush(file);
    end
  end

endmodule

// ===============================================================
// Power-up state of the hub resets
// ===============================================================

// The simulator starts every register at zero, so the first rst_n would
// give the hubs' reset outputs no falling edge, and a register on a
// stopped gated clock would miss its asynchronous reset. The hub reset
// registers start at one instead, as from X in a four-state simulator,
// and the testbench's first rst_n (0.5 ns) then reaches every register.
module roc_gating_power_up;

  initial begin
    u_hub0.reset_n = 1'b1;
    u_hub1.reset_n = 1'b1;
    u_hub2.reset_n = 1'b1;
    u_hub3.reset_n = 1'b1;
    u_hub4.reset_n = 1'b1;
  end

endmodule

bind roc_top roc_gating_power_up u_gating_power_up ();

// ===============================================================
// Top ports
// ===============================================================

module roc_gating_top_trace (
  input logic         clk_core,
  input logic         rst_n,
  input logic         clk_ring,
  input logic         ring_rst_n,
  input logic         ring_in,
  input logic         ring_out,
  input logic [383:0] adc_high,
  input logic [383:0] adc_low,
  input logic [63:0]  adc_flag,
  input logic [23:0]  array_ctl,
  input logic [3:0]   clk_col_out,
  input logic [255:0] lane_data,
  input logic [3:0]   clk_word_out,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  logic [1157:0] values;

  assign values = {rst_n, ring_rst_n, ring_in, ring_out, adc_high, adc_low, adc_flag, array_ctl, clk_col_out,
                   lane_data, clk_word_out, test_mode, scan_en, scan_in, scan_out};

  roc_gating_recorder #(
    .WIDTH ($bits(values)),
    .CLOCK ("clk_core")
  ) u_core (
    .clock  (clk_core),
    .values (values)
  );

  roc_gating_recorder #(
    .WIDTH ($bits(values)),
    .CLOCK ("clk_ring")
  ) u_ring (
    .clock  (clk_ring),
    .values (values)
  );

endmodule

bind roc_top roc_gating_top_trace u_gating_trace (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .clk_ring     (clk_ring),
  .ring_rst_n   (ring_rst_n),
  .ring_in      (ring_in),
  .ring_out     (ring_out),
  .adc_high     (adc_high),
  .adc_low      (adc_low),
  .adc_flag     (adc_flag),
  .array_ctl    (array_ctl),
  .clk_col_out  (clk_col_out),
  .lane_data    (lane_data),
  .clk_word_out (clk_word_out),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .scan_in      (scan_in),
  .scan_out     (scan_out)
);

// ===============================================================
// Partition ports
// ===============================================================

// The partition's own clocks are gated in the top, so its ports are
// recorded at the edges of the ungated clk_core. Every bench names its
// device dut, and the name is found upwards, which gives the top's
// clk_core pin in roc_tb and the partition's own pin in the partition
// benches. The clock pins are left out, since they carry the gates.
module roc_gating_partition_trace (
  input logic        rst_n,
  input logic [95:0] adc_high,
  input logic [95:0] adc_low,
  input logic [15:0] adc_flag,
  input logic        seq_valid,
  input logic        seq_row_first,
  input logic        seq_burst_first,
  input logic        seq_swap,
  input logic        row_ready,
  input logic        row_start,
  input logic        row_valid,
  input logic [63:0] row_data,
  input logic        ped_req,
  input logic [7:0]  ped_column,
  input logic        ped_gain,
  input logic [11:0] ped_data,
  input logic        ped_ack,
  input logic        ped_half,
  input logic [11:0] cfg_ratio,
  input logic        test_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic [3:0]  scan_out
);

  logic [325:0] values;

  assign values = {rst_n, adc_high, adc_low, adc_flag, seq_valid, seq_row_first, seq_burst_first, seq_swap,
                   row_ready, row_start, row_valid, row_data, ped_req, ped_column, ped_gain, ped_data, ped_ack,
                   ped_half, cfg_ratio, test_mode, scan_en, scan_in, scan_out};

  roc_gating_recorder #(
    .WIDTH ($bits(values)),
    .CLOCK ("clk_core")
  ) u_core (
    .clock  (dut.clk_core),
    .values (values)
  );

endmodule

bind roc_partition roc_gating_partition_trace u_gating_trace (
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
  .test_mode       (test_mode),
  .scan_en         (scan_en),
  .scan_in         (scan_in),
  .scan_out        (scan_out)
);

// ===============================================================
// SRAM writes
// ===============================================================

module roc_gating_sram_trace #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic [7:0]       address,
  input logic [WIDTH-1:0] write_data,
  input logic [WIDTH-1:0] bit_mask
);

  import roc_gating_trace_pkg::*;

  string scope;

  initial scope = $sformatf("%m");

  // the pins are read before the edge, as the macro samples them
  always @(posedge clk) begin
    int file;
    file = trace_handle();
    if (file != 0 && enable && write)
      $fwrite(file, "W %s %0.3f %h %h %h\n", scope, $realtime, address, write_data, bit_mask);
  end

endmodule

bind roc_sram_256x32 roc_gating_sram_trace #(.WIDTH(32)) u_gating_trace (
  .clk        (clk),
  .enable     (enable),
  .write      (write),
  .address    (address),
  .write_data (write_data),
  .bit_mask   (bit_mask)
);

bind roc_sram_256x48 roc_gating_sram_trace #(.WIDTH(48)) u_gating_trace (
  .clk        (clk),
  .enable     (enable),
  .write      (write),
  .address    (address),
  .write_data (write_data),
  .bit_mask   (bit_mask)
);
