// ---------------------------------------------------------------
// sg13g2_sdfrbpq_1.v : scan flop model for zero-delay simulation
// ---------------------------------------------------------------
module sg13g2_sdfrbpq_1 (
  output reg  Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  // The kit's model takes its reset through the delayed net of a
  // $recrem check. The bench simulator leaves that net undriven, so the
  // flop would stay in reset for good.
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

endmodule
