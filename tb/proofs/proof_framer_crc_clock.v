// ---------------------------------------------------------------
// proof_framer_crc_clock.v : free-running clk_word for the proof
// ---------------------------------------------------------------
module proof_framer_crc_clock (
  input         rst_n,
  input  [3:0]  row_ready,
  input  [10:0] cfg_rows,
  input  [15:0] cfg_frames,
  input         row_valid,
  input  [63:0] row_data
);

  reg clk_word = 1'b0;
  reg clk_last = 1'b1;

  // clk_word
  // It is read with the formal Verilog reader, since the slang reader has
  // no global clock.
  always @($global_clock) begin
    clk_word <= !clk_word;
    clk_last <= clk_word;
  end

  always @* begin
    word_toggles : assert (clk_word != clk_last);
  end

  proof_framer_crc u_proof (
    .clk_word   (clk_word),
    .rst_n      (rst_n),
    .row_ready  (row_ready),
    .cfg_rows   (cfg_rows),
    .cfg_frames (cfg_frames),
    .row_valid  (row_valid),
    .row_data   (row_data)
  );

endmodule
