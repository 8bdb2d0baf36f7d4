// ---------------------------------------------------------------
// roc_partition.sv : column quarter, 256 columns
// ---------------------------------------------------------------
module roc_partition #(
  parameter int LANES = 4
) (
  // clocks and reset
  input  logic        clk_core,
  input  logic        clk_word,
  input  logic        clk_col,
  input  logic        rst_n,

  // ADC groups
  input  logic [95:0] adc_high,
  input  logic [95:0] adc_low,
  input  logic [15:0] adc_flag,

  // sequencer markers
  input  logic        seq_valid,
  input  logic        seq_row_first,
  input  logic        seq_burst_first,
  input  logic        seq_swap,

  // framer
  output logic        row_ready,
  input  logic        row_start,
  output logic        row_valid,
  output logic [63:0] row_data,

  // shadow pedestal writes
  input  logic        ped_req,
  input  logic [7:0]  ped_column,
  input  logic        ped_gain,
  input  logic [11:0] ped_data,
  output logic        ped_ack,
  output logic        ped_half,

  // working configuration
  input  logic [11:0] cfg_ratio,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [95:0]                capture_high;
  logic [95:0]                capture_low;
  logic [15:0]                capture_flag;
  logic                       capture_valid;
  logic                       capture_row_first;
  logic                       capture_burst_first;
  logic                       capture_swap;
  logic                       capture_toggle;
  logic                       conversion_new;
  logic [95:0]                transfer_high;
  logic [95:0]                transfer_low;
  logic [15:0]                transfer_flag;
  logic                       table_read;
  logic [6:0]                 table_word;
  logic                       swap_flip;
  logic [47:0]                pedestal_word;
  logic                       dispatch_valid;
  logic [1:0]                 dispatch_cycle;
  logic [4:0]                 dispatch_conversion;
  logic [2:0]                 dispatch_row;
  logic [LANE_BITS-1:0]       dispatch_even_lane;
  logic [LANES-1:0]           lane_load;
  logic [LANES-1:0][25:0]     lane_sample;
  logic [LANES-1:0][23:0]     lane_pedestal;
  logic [LANES-1:0][15:0]     lane_result;
  logic [LANES-1:0]           lane_odd;
  logic [11:0]                ratio;
  logic                       ratio_clk;
  logic                       ratio_known;
  logic                       write_request;
  logic                       write_pair;
  logic [7:0]                 write_address;
  logic                       write_upper;
  logic [15:0]                write_even_data;
  logic [15:0]                write_odd_data;
  logic                       row_written;
  logic [2:0]                 written_row;
  logic                       read_request;
  logic [1:0]                 read_bank;
  logic [7:0]                 read_address;
  logic                       read_pair;
  logic [3:0]                 bank_read;
  logic                       read_odd;
  logic [3:0][31:0]           bank_data;
  logic                       gate_test;

  // every clock gate of the partition is open in scan and test mode
  assign gate_test = scan_en | test_mode;

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // capture and transfer
  roc_capture u_capture (
    .clk_col             (clk_col),
    .rst_n               (rst_n),
    .adc_high            (adc_high),
    .adc_low             (adc_low),
    .adc_flag            (adc_flag),
    .seq_valid           (seq_valid),
    .seq_row_first       (seq_row_first),
    .seq_burst_first     (seq_burst_first),
    .seq_swap            (seq_swap),
    .capture_high        (capture_high),
    .capture_low         (capture_low),
    .capture_flag        (capture_flag),
    .capture_valid       (capture_valid),
    .capture_row_first   (capture_row_first),
    .capture_burst_first (capture_burst_first),
    .capture_swap        (capture_swap),
    .capture_toggle      (capture_toggle)
  );

  roc_transfer u_transfer (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture_high   (capture_high),
    .capture_low    (capture_low),
    .capture_flag   (capture_flag),
    .capture_valid  (capture_valid),
    .capture_toggle (capture_toggle),
    .conversion_new (conversion_new),
    .transfer_high  (transfer_high),
    .transfer_low   (transfer_low),
    .transfer_flag  (transfer_flag)
  );

  // dispatch and pedestal table
  roc_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .conversion_new      (conversion_new),
    .capture_row_first   (capture_row_first),
    .capture_burst_first (capture_burst_first),
    .capture_swap        (capture_swap),
    .transfer_high       (transfer_high),
    .transfer_low        (transfer_low),
    .transfer_flag       (transfer_flag),
    .table_read          (table_read),
    .table_word          (table_word),
    .swap_flip           (swap_flip),
    .dispatch_valid      (dispatch_valid),
    .dispatch_cycle      (dispatch_cycle),
    .dispatch_conversion (dispatch_conversion),
    .dispatch_row        (dispatch_row),
    .dispatch_even_lane  (dispatch_even_lane),
    .lane_load           (lane_load),
    .lane_sample         (lane_sample)
  );

  roc_pedestal_table u_pedestal_table (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_enable   (gate_test),
    .table_read    (table_read),
    .table_word    (table_word),
    .swap_flip     (swap_flip),
    .ped_req       (ped_req),
    .ped_column    (ped_column),
    .ped_gain      (ped_gain),
    .ped_data      (ped_data),
    .ped_ack       (ped_ack),
    .ped_half      (ped_half),
    .pedestal_word (pedestal_word)
  );

  // Ratio register. The working copy is static during a burst, and the
  // copy keeps the port off the multiplier path. It is clocked only in
  // a cycle in which the working copy differs from it, and at the first
  // edge after reset, before which it holds no value.
  roc_clock_gate u_ratio_gate (
    .clk         (clk_core),
    .enable      (~ratio_known | (ratio != cfg_ratio)),
    .test_enable (gate_test),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_known <= 1'b0;
    end else begin
      ratio_known <= 1'b1;
    end
  end

  always_ff @(posedge ratio_clk) begin
    ratio <= cfg_ratio;
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_pedestal[lane] = lane_odd[lane] ? pedestal_word[47:24] : pedestal_word[23:0];

    roc_lane u_lane (
      .clk_core    (clk_core),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .sample_load (lane_load[lane]),
      .sample      (lane_sample[lane]),
      .pedestal    (lane_pedestal[lane]),
      .ratio       (ratio),
      .result      (lane_result[lane])
    );
  end

  // write merge and corner-turn buffer
  roc_write_merge #(
    .LANES (LANES)
  ) u_write_merge (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .dispatch_valid      (dispatch_valid),
    .dispatch_cycle      (dispatch_cycle),
    .dispatch_conversion (dispatch_conversion),
    .dispatch_row        (dispatch_row),
    .dispatch_even_lane  (dispatch_even_lane),
    .lane_result         (lane_result),
    .lane_odd            (lane_odd),
    .write_request       (write_request),
    .write_pair          (write_pair),
    .write_address       (write_address),
    .write_upper         (write_upper),
    .write_even_data     (write_even_data),
    .write_odd_data      (write_odd_data),
    .row_written         (row_written),
    .written_row         (written_row)
  );

  roc_buffer u_buffer (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .test_enable     (gate_test),
    .write_request   (write_request),
    .write_pair      (write_pair),
    .write_address   (write_address),
    .write_upper     (write_upper),
    .write_even_data (write_even_data),
    .write_odd_data  (write_odd_data),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .bank_read       (bank_read),
    .read_odd        (read_odd),
    .bank_data       (bank_data)
  );

  // read control and output stage
  roc_read_control u_read_control (
    .clk_core     (clk_core),
    .clk_word     (clk_word),
    .rst_n        (rst_n),
    .row_written  (row_written),
    .written_row  (written_row),
    .row_start    (row_start),
    .row_ready    (row_ready),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_pair    (read_pair)
  );

  roc_output_stage u_output_stage (
    .clk_core  (clk_core),
    .clk_word  (clk_word),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bank_read (bank_read),
    .read_odd  (read_odd),
    .bank_data (bank_data),
    .row_valid (row_valid),
    .row_data  (row_data)
  );

  // A write into a pair while the read control still issues reads of
  // that pair would land on a bank before the row has left it.
  read_before_overwrite: assert property (@(posedge clk_core) disable iff (!rst_n) !(write_request && read_request && (write_pair == read_pair)));

  // ---------------------------------------------------------------
  // Spare cells
  // ---------------------------------------------------------------
  // Groups for a later metal-only change, one a site; the floorplan
  // places each at the site of its name (Specification, section 8).
  roc_spare_group u_spare_capture1 ();
  roc_spare_group u_spare_capture3 ();
  roc_spare_group u_spare_capture4 ();
  roc_spare_group u_spare_capture5 ();
  roc_spare_group u_spare_capture7 ();
  roc_spare_group u_spare_channel0 ();
  roc_spare_group u_spare_channel2 ();
  roc_spare_group u_spare_bank1 ();
  roc_spare_group u_spare_bank3 ();
  roc_spare_group u_spare_lane0 ();
  roc_spare_group u_spare_lane1 ();
  roc_spare_group u_spare_output ();

endmodule
