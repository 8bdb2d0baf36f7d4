// ---------------------------------------------------------------
// proof_clock_gate_cell.sv : latch clock gate cell for the proofs
// ---------------------------------------------------------------
// The formal flow has no model of the kit's sg13g2_slgcp_1, so the
// proofs read this one in its place. It holds the cell's function only,
// and needs multiclock on, the only mode that accepts a derived clock.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
