// ---------------------------------------------------------------
// roc_framer_control.sv : packet start, numbering and burst end
// ---------------------------------------------------------------
module roc_framer_control (
  input  logic        clk_word,
  input  logic        rst_n,
  input  logic        test_enable,

  // partitions
  input  logic [3:0]  row_ready,
  output logic        row_start,

  // working copy
  input  logic [10:0] cfg_rows,
  input  logic [15:0] cfg_frames,

  // slices
  output logic        header_strobe,
  output logic        crc_strobe,
  output logic [15:0] frame_number,
  output logic [9:0]  row_number,
  output logic        last_of_burst,
  output logic        first_of_frame,

  // core port
  output logic        end_toggle
);

  logic       sending;
  logic [6:0] word_count;
  logic       launch;
  logic       last_row;
  logic       number_clk;

  // packet sequence
  // word_count holds the clk_word edge number after the launch, so the
  // header is loaded at edge 3 and the CRC at edge 68, when the next row
  // may already be launched.
  assign launch = !sending && (&row_ready);

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      row_start     <= 1'b0;
      sending       <= 1'b0;
      word_count    <= '0;
      header_strobe <= 1'b0;
      crc_strobe    <= 1'b0;
    end else begin
      row_start     <= launch;
      header_strobe <= sending && word_count == 7'd1;
      crc_strobe    <= sending && word_count == 7'd66;
      if (launch) begin
        sending    <= 1'b1;
        word_count <= '0;
      end else if (sending) begin
        word_count <= word_count + 7'd1;
        if (word_count == 7'd66) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // frame and row numbers
  assign last_row       = {1'b0, row_number} == cfg_rows - 11'd1;
  assign last_of_burst  = last_row && frame_number == cfg_frames - 16'd1;
  assign first_of_frame = row_number == 10'd0;

  // clocked only at a packet's CRC, where the numbers move
  roc_clock_gate u_number_gate (
    .clk         (clk_word),
    .enable      (crc_strobe),
    .test_enable (test_enable),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      row_number   <= '0;
      end_toggle   <= 1'b0;
    end else if (crc_strobe) begin
      if (last_of_burst) begin
        frame_number <= '0;
        row_number   <= '0;
        end_toggle   <= ~end_toggle;
      end else if (last_row) begin
        frame_number <= frame_number + 16'd1;
        row_number   <= '0;
      end else begin
        row_number <= row_number + 10'd1;
      end
    end
  end

endmodule
