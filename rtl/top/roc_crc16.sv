// ---------------------------------------------------------------
// roc_crc16.sv : CRC-16 of one lane, polynomial 0x1021
// ---------------------------------------------------------------
module roc_crc16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        update,
  input  logic        restart,
  input  logic [15:0] word,
  output logic [15:0] crc
);

  logic [15:0] seed;
  logic [15:0] next_crc;
  logic        feedback;
  logic        crc_clk;

  assign seed = restart ? 16'hFFFF : crc;

  // sixteen bit steps, most significant first
  always_comb begin
    next_crc = seed;
    feedback = 1'b0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = next_crc[15] ^ word[bit_index];
      next_crc = {next_crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
  end

  // the register is clocked only for a word that it takes
  roc_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (test_enable),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (update) begin
      crc <= next_crc;
    end
  end

endmodule
