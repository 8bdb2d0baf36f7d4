// ---------------------------------------------------------------
// roc_top.sv : Bidasoa-ROC readout controller
// ---------------------------------------------------------------
module roc_top (
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_n,

  // ring
  input  logic         clk_ring,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  output logic         ring_out,

  // column array
  input  logic [383:0] adc_high,
  input  logic [383:0] adc_low,
  input  logic [63:0]  adc_flag,
  output logic [23:0]  array_ctl,
  output logic [3:0]   clk_col_out,

  // serializers
  output logic [255:0] lane_data,
  output logic [3:0]   clk_word_out,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  logic            ring_clock;
  logic            ring_reset_n;
  logic [4:0]      hub_stage_n;
  logic [4:0]      hub_reset_n;
  logic [4:0]      hub_clock_run;
  logic [4:0]      hub_clk_word;
  logic [4:0]      hub_clk_col;
  logic [4:0][1:0] divider_phase;
  logic [4:0]      part_clk_core;
  logic [4:0]      part_clk_word;
  logic [4:0]      part_clk_col;
  logic            burst_active;
  logic [3:0]      ped_wake;
  logic [4:0]      partition_enable;
  logic            gate_test;

  // Partition Q's clocks run while a burst is active, while the core
  // port writes a shadow pedestal of quarter Q, and while the partition
  // is held in reset, so that a reset that cuts a burst or a pedestal
  // write short reaches the partition with its clocks running. Every
  // term is a register without an asynchronous clear (the core port's
  // burst_active and ped_wake, hub Q's clock_run), so the gates' enable
  // changes only at clk_core edges, also when rst_n is asserted.
  assign partition_enable = {1'b0, {4{burst_active}} | ped_wake | ~hub_clock_run[3:0]};
  assign gate_test        = scan_en | test_mode;

  roc_clock_mux u_ring_clock_mux (
    .clk_0   (clk_ring),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  roc_reset_tree u_reset_tree (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .clk_ring     (ring_clock),
    .ring_rst_n   (ring_rst_n),
    .hub_stage_n  (hub_stage_n),
    .ring_reset_n (ring_reset_n)
  );

  roc_clock_hub #(
    .PARTITION (1'b1)
  ) u_hub0 (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .reset_stage_n      (hub_stage_n[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .partition_enable   (partition_enable[0]),
    .reset_n            (hub_reset_n[0]),
    .clock_run          (hub_clock_run[0]),
    .clk_word           (hub_clk_word[0]),
    .clk_col            (hub_clk_col[0]),
    .divider_phase      (divider_phase[0]),
    .partition_clk_core (part_clk_core[0]),
    .partition_clk_word (part_clk_word[0]),
    .partition_clk_col  (part_clk_col[0])
  );

  roc_clock_hub #(
    .PARTITION (1'b1)
  ) u_hub1 (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .reset_stage_n      (hub_stage_n[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .partition_enable   (partition_enable[1]),
    .reset_n            (hub_reset_n[1]),
    .clock_run          (hub_clock_run[1]),
    .clk_word           (hub_clk_word[1]),
    .clk_col            (hub_clk_col[1]),
    .divider_phase      (divider_phase[1]),
    .partition_clk_core (part_clk_core[1]),
    .partition_clk_word (part_clk_word[1]),
    .partition_clk_col  (part_clk_col[1])
  );

  roc_clock_hub #(
    .PARTITION (1'b1)
  ) u_hub2 (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .reset_stage_n      (hub_stage_n[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .partition_enable   (partition_enable[2]),
    .reset_n            (hub_reset_n[2]),
    .clock_run          (hub_clock_run[2]),
    .clk_word           (hub_clk_word[2]),
    .clk_col            (hub_clk_col[2]),
    .divider_phase      (divider_phase[2]),
    .partition_clk_core (part_clk_core[2]),
    .partition_clk_word (part_clk_word[2]),
    .partition_clk_col  (part_clk_col[2])
  );

  roc_clock_hub #(
    .PARTITION (1'b1)
  ) u_hub3 (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .reset_stage_n      (hub_stage_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .partition_enable   (partition_enable[3]),
    .reset_n            (hub_reset_n[3]),
    .clock_run          (hub_clock_run[3]),
    .clk_word           (hub_clk_word[3]),
    .clk_col            (hub_clk_col[3]),
    .divider_phase      (divider_phase[3]),
    .partition_clk_core (part_clk_core[3]),
    .partition_clk_word (part_clk_word[3]),
    .partition_clk_col  (part_clk_col[3])
  );

  roc_clock_hub #(
    .PARTITION (1'b0)
  ) u_hub4 (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .reset_stage_n      (hub_stage_n[4]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .partition_enable   (partition_enable[4]),
    .reset_n            (hub_reset_n[4]),
    .clock_run          (hub_clock_run[4]),
    .clk_word           (hub_clk_word[4]),
    .clk_col            (hub_clk_col[4]),
    .divider_phase      (divider_phase[4]),
    .partition_clk_core (part_clk_core[4]),
    .partition_clk_word (part_clk_word[4]),
    .partition_clk_col  (part_clk_col[4])
  );

  // forwarded clocks
  assign clk_word_out = hub_clk_word[3:0];
  assign clk_col_out  = hub_clk_col[3:0];

  // divider replicas in phase
  for (genvar n = 0; n < 4; n++) begin : phase_check
    hub_phase : assert property (@(posedge clk_core) disable iff (!hub_reset_n[4] || test_mode) divider_phase[n] == divider_phase[4]);
  end

  // ---------------------------------------------------------------
  // Ring master and core port
  // ---------------------------------------------------------------
  logic        core_request;
  logic [1:0]  held_command;
  logic [10:0] held_address;
  logic [11:0] held_data;
  logic [10:0] held_rows;
  logic [15:0] held_frames;
  logic [11:0] held_ratio;
  logic [3:0]  held_lat;
  logic        held_stale;
  logic        core_acknowledge;
  logic        core_ready;
  logic        response_error;
  logic [15:0] response_data;

  logic        start_toggle;
  logic        end_toggle;
  logic        swap_pending;
  logic        active_half;
  logic [15:0] capture_frame;
  logic [9:0]  capture_row;
  logic [10:0] cfg_rows;
  logic [15:0] cfg_frames;
  logic [11:0] cfg_ratio;
  logic [3:0]  cfg_lat;

  logic [3:0]  ped_req;
  logic [7:0]  ped_column;
  logic        ped_gain;
  logic [11:0] ped_data;
  logic [3:0]  ped_ack;
  logic [3:0]  ped_half;

  roc_ring_master u_ring_master (
    .clk_ring         (ring_clock),
    .rst_n            (ring_reset_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .core_request     (core_request),
    .held_command     (held_command),
    .held_address     (held_address),
    .held_data        (held_data),
    .held_rows        (held_rows),
    .held_frames      (held_frames),
    .held_ratio       (held_ratio),
    .held_lat         (held_lat),
    .held_stale       (held_stale),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  roc_core_port u_core_port (
    .clk_core         (clk_core),
    .rst_n            (hub_reset_n[4]),
    .test_enable      (gate_test),
    .burst_active     (burst_active),
    .ped_wake         (ped_wake),
    .core_request     (core_request),
    .held_command     (held_command),
    .held_address     (held_address),
    .held_data        (held_data),
    .held_rows        (held_rows),
    .held_frames      (held_frames),
    .held_ratio       (held_ratio),
    .held_lat         (held_lat),
    .held_stale       (held_stale),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .response_error   (response_error),
    .response_data    (response_data),
    .start_toggle     (start_toggle),
    .end_toggle       (end_toggle),
    .swap_pending     (swap_pending),
    .active_half      (active_half),
    .capture_frame    (capture_frame),
    .capture_row      (capture_row),
    .cfg_rows         (cfg_rows),
    .cfg_frames       (cfg_frames),
    .cfg_ratio        (cfg_ratio),
    .cfg_lat          (cfg_lat),
    .ped_req          (ped_req),
    .ped_column       (ped_column),
    .ped_gain         (ped_gain),
    .ped_data         (ped_data),
    .ped_ack          (ped_ack),
    .ped_half         (ped_half)
  );

  // ---------------------------------------------------------------
  // Row sequencer and array control
  // ---------------------------------------------------------------
  logic [5:0] array_decision;
  logic       seq_valid;
  logic       seq_row_first;
  logic       seq_burst_first;
  logic       seq_swap;

  roc_sequencer u_sequencer (
    .clk_col         (hub_clk_col[4]),
    .rst_n           (hub_reset_n[4]),
    .test_enable     (gate_test),
    .start_toggle    (start_toggle),
    .swap_pending    (swap_pending),
    .active_half     (active_half),
    .cfg_rows        (cfg_rows),
    .cfg_frames      (cfg_frames),
    .cfg_lat         (cfg_lat),
    .array_decision  (array_decision),
    .seq_valid       (seq_valid),
    .seq_row_first   (seq_row_first),
    .seq_burst_first (seq_burst_first),
    .seq_swap        (seq_swap),
    .capture_frame   (capture_frame),
    .capture_row     (capture_row)
  );

  roc_array_control u_array_control0 (
    .clk_col        (hub_clk_col[0]),
    .rst_n          (hub_reset_n[0]),
    .array_decision (array_decision),
    .array_ctl      (array_ctl[5:0])
  );

  roc_array_control u_array_control1 (
    .clk_col        (hub_clk_col[1]),
    .rst_n          (hub_reset_n[1]),
    .array_decision (array_decision),
    .array_ctl      (array_ctl[11:6])
  );

  roc_array_control u_array_control2 (
    .clk_col        (hub_clk_col[2]),
    .rst_n          (hub_reset_n[2]),
    .array_decision (array_decision),
    .array_ctl      (array_ctl[17:12])
  );

  roc_array_control u_array_control3 (
    .clk_col        (hub_clk_col[3]),
    .rst_n          (hub_reset_n[3]),
    .array_decision (array_decision),
    .array_ctl      (array_ctl[23:18])
  );

  // ---------------------------------------------------------------
  // Framer
  // ---------------------------------------------------------------
  logic [3:0]       row_ready;
  logic             row_start;
  logic [3:0]       row_valid;
  logic [3:0][63:0] row_data;
  logic             header_strobe;
  logic             crc_strobe;
  logic [15:0]      frame_number;
  logic [9:0]       row_number;
  logic             last_of_burst;
  logic             first_of_frame;

  roc_framer_control u_framer_control (
    .clk_word       (hub_clk_word[4]),
    .rst_n          (hub_reset_n[4]),
    .test_enable    (gate_test),
    .row_ready      (row_ready),
    .row_start      (row_start),
    .cfg_rows       (cfg_rows),
    .cfg_frames     (cfg_frames),
    .header_strobe  (header_strobe),
    .crc_strobe     (crc_strobe),
    .frame_number   (frame_number),
    .row_number     (row_number),
    .last_of_burst  (last_of_burst),
    .first_of_frame (first_of_frame),
    .end_toggle     (end_toggle)
  );

  roc_framer_slice #(
    .QUARTER (0)
  ) u_framer_slice0 (
    .clk_word       (hub_clk_word[0]),
    .rst_n          (hub_reset_n[0]),
    .test_enable    (gate_test),
    .header_strobe  (header_strobe),
    .crc_strobe     (crc_strobe),
    .frame_number   (frame_number),
    .row_number     (row_number),
    .last_of_burst  (last_of_burst),
    .first_of_frame (first_of_frame),
    .row_valid      (row_valid[0]),
    .row_data       (row_data[0]),
    .lane_data      (lane_data[63:0])
  );

  roc_framer_slice #(
    .QUARTER (1)
  ) u_framer_slice1 (
    .clk_word       (hub_clk_word[1]),
    .rst_n          (hub_reset_n[1]),
    .test_enable    (gate_test),
    .header_strobe  (header_strobe),
    .crc_strobe     (crc_strobe),
    .frame_number   (frame_number),
    .row_number     (row_number),
    .last_of_burst  (last_of_burst),
    .first_of_frame (first_of_frame),
    .row_valid      (row_valid[1]),
    .row_data       (row_data[1]),
    .lane_data      (lane_data[127:64])
  );

  roc_framer_slice #(
    .QUARTER (2)
  ) u_framer_slice2 (
    .clk_word       (hub_clk_word[2]),
    .rst_n          (hub_reset_n[2]),
    .test_enable    (gate_test),
    .header_strobe  (header_strobe),
    .crc_strobe     (crc_strobe),
    .frame_number   (frame_number),
    .row_number     (row_number),
    .last_of_burst  (last_of_burst),
    .first_of_frame (first_of_frame),
    .row_valid      (row_valid[2]),
    .row_data       (row_data[2]),
    .lane_data      (lane_data[191:128])
  );

  roc_framer_slice #(
    .QUARTER (3)
  ) u_framer_slice3 (
    .clk_word       (hub_clk_word[3]),
    .rst_n          (hub_reset_n[3]),
    .test_enable    (gate_test),
    .header_strobe  (header_strobe),
    .crc_strobe     (crc_strobe),
    .frame_number   (frame_number),
    .row_number     (row_number),
    .last_of_burst  (last_of_burst),
    .first_of_frame (first_of_frame),
    .row_valid      (row_valid[3]),
    .row_data       (row_data[3]),
    .lane_data      (lane_data[255:192])
  );

  // ---------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------
  // Top scan chains are stitched after synthesis; until then the block's
  // scan outputs are held low and the partition chains end open.
  logic [3:0][3:0] partition_scan_out;

  assign scan_out = '0;

  roc_partition u_partition0 (
    .clk_core        (part_clk_core[0]),
    .clk_word        (part_clk_word[0]),
    .clk_col         (part_clk_col[0]),
    .rst_n           (hub_reset_n[0]),
    .adc_high        (adc_high[95:0]),
    .adc_low         (adc_low[95:0]),
    .adc_flag        (adc_flag[15:0]),
    .seq_valid       (seq_valid),
    .seq_row_first   (seq_row_first),
    .seq_burst_first (seq_burst_first),
    .seq_swap        (seq_swap),
    .row_ready       (row_ready[0]),
    .row_start       (row_start),
    .row_valid       (row_valid[0]),
    .row_data        (row_data[0]),
    .ped_req         (ped_req[0]),
    .ped_column      (ped_column),
    .ped_gain        (ped_gain),
    .ped_data        (ped_data),
    .ped_ack         (ped_ack[0]),
    .ped_half        (ped_half[0]),
    .cfg_ratio       (cfg_ratio),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (partition_scan_out[0])
  );

  roc_partition u_partition1 (
    .clk_core        (part_clk_core[1]),
    .clk_word        (part_clk_word[1]),
    .clk_col         (part_clk_col[1]),
    .rst_n           (hub_reset_n[1]),
    .adc_high        (adc_high[191:96]),
    .adc_low         (adc_low[191:96]),
    .adc_flag        (adc_flag[31:16]),
    .seq_valid       (seq_valid),
    .seq_row_first   (seq_row_first),
    .seq_burst_first (seq_burst_first),
    .seq_swap        (seq_swap),
    .row_ready       (row_ready[1]),
    .row_start       (row_start),
    .row_valid       (row_valid[1]),
    .row_data        (row_data[1]),
    .ped_req         (ped_req[1]),
    .ped_column      (ped_column),
    .ped_gain        (ped_gain),
    .ped_data        (ped_data),
    .ped_ack         (ped_ack[1]),
    .ped_half        (ped_half[1]),
    .cfg_ratio       (cfg_ratio),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (partition_scan_out[1])
  );

  roc_partition u_partition2 (
    .clk_core        (part_clk_core[2]),
    .clk_word        (part_clk_word[2]),
    .clk_col         (part_clk_col[2]),
    .rst_n           (hub_reset_n[2]),
    .adc_high        (adc_high[287:192]),
    .adc_low         (adc_low[287:192]),
    .adc_flag        (adc_flag[47:32]),
    .seq_valid       (seq_valid),
    .seq_row_first   (seq_row_first),
    .seq_burst_first (seq_burst_first),
    .seq_swap        (seq_swap),
    .row_ready       (row_ready[2]),
    .row_start       (row_start),
    .row_valid       (row_valid[2]),
    .row_data        (row_data[2]),
    .ped_req         (ped_req[2]),
    .ped_column      (ped_column),
    .ped_gain        (ped_gain),
    .ped_data        (ped_data),
    .ped_ack         (ped_ack[2]),
    .ped_half        (ped_half[2]),
    .cfg_ratio       (cfg_ratio),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (partition_scan_out[2])
  );

  roc_partition u_partition3 (
    .clk_core        (part_clk_core[3]),
    .clk_word        (part_clk_word[3]),
    .clk_col         (part_clk_col[3]),
    .rst_n           (hub_reset_n[3]),
    .adc_high        (adc_high[383:288]),
    .adc_low         (adc_low[383:288]),
    .adc_flag        (adc_flag[63:48]),
    .seq_valid       (seq_valid),
    .seq_row_first   (seq_row_first),
    .seq_burst_first (seq_burst_first),
    .seq_swap        (seq_swap),
    .row_ready       (row_ready[3]),
    .row_start       (row_start),
    .row_valid       (row_valid[3]),
    .row_data        (row_data[3]),
    .ped_req         (ped_req[3]),
    .ped_column      (ped_column),
    .ped_gain        (ped_gain),
    .ped_data        (ped_data),
    .ped_ack         (ped_ack[3]),
    .ped_half        (ped_half[3]),
    .cfg_ratio       (cfg_ratio),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (partition_scan_out[3])
  );

  // ---------------------------------------------------------------
  // Spare cells
  // ---------------------------------------------------------------
  // Groups for a later metal-only change, one a site; the floorplan
  // places each at the site of its name (Specification, section 8).
  roc_spare_group u_spare_q0_left ();
  roc_spare_group u_spare_q0_centre ();
  roc_spare_group u_spare_q0_right ();
  roc_spare_group u_spare_q1_left ();
  roc_spare_group u_spare_q1_centre ();
  roc_spare_group u_spare_q1_right ();
  roc_spare_group u_spare_q2_left ();
  roc_spare_group u_spare_q2_centre ();
  roc_spare_group u_spare_q2_right ();
  roc_spare_group u_spare_q3_left ();
  roc_spare_group u_spare_q3_centre ();
  roc_spare_group u_spare_q3_right ();
  roc_spare_group u_spare_centre_left ();
  roc_spare_group u_spare_centre ();
  roc_spare_group u_spare_centre_right ();
  roc_spare_group u_spare_array0 ();
  roc_spare_group u_spare_array1 ();
  roc_spare_group u_spare_array2 ();
  roc_spare_group u_spare_array3 ();
  roc_spare_group u_spare_ring_low ();
  roc_spare_group u_spare_ring_high ();

endmodule
