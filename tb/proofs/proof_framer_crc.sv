// ---------------------------------------------------------------
// proof_framer_crc.sv : slice 3 against its CRC mutant, one framer
// ---------------------------------------------------------------
module proof_framer_crc #(
  parameter bit ROW_WINDOW = 1,
  parameter bit INVARIANTS = 1
) (
  input  logic        clk_word,
  input  logic        rst_n,
  input  logic [3:0]  row_ready,
  input  logic [10:0] cfg_rows,
  input  logic [15:0] cfg_frames,
  input  logic        row_valid,
  input  logic [63:0] row_data
);

  logic        row_start;
  logic        header_strobe;
  logic        crc_strobe;
  logic [15:0] frame_number;
  logic [9:0]  row_number;
  logic        last_of_burst;
  logic        first_of_frame;
  logic [63:0] lane_rtl;
  logic [63:0] lane_mutant;
  logic [6:0]  row_cycle;
  logic        row_window;

  roc_framer_control u_framer_control (
    .clk_word       (clk_word),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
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
    .end_toggle     ()
  );

  roc_framer_slice #(.QUARTER(3)) u_slice_rtl (
    .clk_word       (clk_word),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .header_strobe  (header_strobe),
    .crc_strobe     (crc_strobe),
    .frame_number   (frame_number),
    .row_number     (row_number),
    .last_of_burst  (last_of_burst),
    .first_of_frame (first_of_frame),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .lane_data      (lane_rtl)
  );

  roc_framer_slice_mutant #(.QUARTER(3)) u_slice_mutant (
    .clk_word       (clk_word),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .header_strobe  (header_strobe),
    .crc_strobe     (crc_strobe),
    .frame_number   (frame_number),
    .row_number     (row_number),
    .last_of_burst  (last_of_burst),
    .first_of_frame (first_of_frame),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .lane_data      (lane_mutant)
  );

  // clk_word cycle of the row being read
  // Cycle k starts k clk_word edges after the edge that launched
  // row_start, and 127 stands for no row since the reset.
  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      row_cycle <= 7'd127;
    end else if (row_start) begin
      row_cycle <= 7'd1;
    end else if (row_cycle != 7'd127) begin
      row_cycle <= row_cycle + 7'd1;
    end
  end

  // the partition sends word n in cycle 3 + n
  assign row_window = row_cycle >= 7'd3 && row_cycle <= 7'd66;

  always_comb begin
    if (ROW_WINDOW && row_window) begin
      assume (row_valid);
    end
  end

  // miter
  always_comb begin
    lanes_equal : assert (lane_rtl == lane_mutant);
  end

  // induction invariants
  // Each is proved with the miter. They tie the window to the framer
  // count and keep the lane 1 CRCs equal from the header load to the CRC
  // load; the runs that must fail leave them out.
  if (INVARIANTS) begin : invariant
    logic       sending;
    logic [6:0] word_count;
    logic       crc_in_use;

    assign sending    = u_framer_control.sending;
    assign word_count = u_framer_control.word_count;
    assign crc_in_use = (sending && word_count >= 7'd3) || crc_strobe;

    always_comb begin
      start_count   : assert (row_start == (sending && word_count == 7'd0));
      row_count     : assert (!sending || word_count == 7'd0 || row_cycle == word_count);
      count_limit   : assert (!sending || word_count <= 7'd66);
      header_count  : assert (header_strobe == (sending && word_count == 7'd2));
      crc_count     : assert (!crc_strobe || (!sending && word_count == 7'd67));
      crc_0_equal   : assert (u_slice_rtl.lane[0].crc == u_slice_mutant.lane[0].crc);
      crc_2_equal   : assert (u_slice_rtl.lane[2].crc == u_slice_mutant.lane[2].crc);
      crc_3_equal   : assert (u_slice_rtl.lane[3].crc == u_slice_mutant.lane[3].crc);
      crc_1_equal   : assert (!crc_in_use || u_slice_rtl.lane[1].crc == u_slice_mutant.lane[1].crc);
    end
  end

endmodule
