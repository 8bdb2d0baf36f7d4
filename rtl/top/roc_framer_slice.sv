// ---------------------------------------------------------------
// roc_framer_slice.sv : headers, CRC and lane registers of a quarter
// ---------------------------------------------------------------
module roc_framer_slice #(
  parameter int QUARTER = 0
) (
  input  logic        clk_word,
  input  logic        rst_n,
  input  logic        test_enable,

  // framer control
  input  logic        header_strobe,
  input  logic        crc_strobe,
  input  logic [15:0] frame_number,
  input  logic [9:0]  row_number,
  input  logic        last_of_burst,
  input  logic        first_of_frame,

  // partition
  input  logic        row_valid,
  input  logic [63:0] row_data,

  // serializers
  output logic [63:0] lane_data
);

  for (genvar i = 0; i < 4; i++) begin : lane

    localparam logic [3:0] LANE_NUMBER = 4'(4 * QUARTER + i);

    // idle word between packets, first bit out a one
    localparam logic [15:0] IDLE_WORD = 16'hAAAA;

    logic [15:0] header_word;
    logic [15:0] next_word;
    logic [15:0] crc;

    // header word of this lane
    if (i == 0) begin : frame_word
      assign header_word = frame_number;
    end else if (i == 1) begin : row_word
      assign header_word = {6'd0, row_number};
    end else if (i == 2) begin : flag_word
      assign header_word = {4'hA, LANE_NUMBER, 6'd0, last_of_burst, first_of_frame};
    end else begin : pattern_word
      assign header_word = 16'h5AC3;
    end

    assign next_word = header_strobe ? header_word : row_data[16*i +: 16];

    roc_crc16 u_crc (
      .clk     (clk_word),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .update  (header_strobe || row_valid),
      .restart (header_strobe),
      .word    (next_word),
      .crc     (crc)
    );

    // lane register
    always_ff @(posedge clk_word or negedge rst_n) begin
      if (!rst_n) begin
        lane_data[16*i +: 16] <= '0;
      end else if (header_strobe || row_valid) begin
        lane_data[16*i +: 16] <= next_word;
      end else if (crc_strobe) begin
        lane_data[16*i +: 16] <= crc;
      end else begin
        lane_data[16*i +: 16] <= IDLE_WORD;
      end
    end

  end

endmodule
