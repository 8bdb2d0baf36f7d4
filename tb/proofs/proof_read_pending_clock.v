// ---------------------------------------------------------------
// proof_read_pending_clock.v : free-running clk_core for the proof
// ---------------------------------------------------------------
module proof_read_pending_clock (
  input         rst_request_n,
  input         row_written,
  input  [2:0]  written_row,
  input  [2:0]  other_ready,
  input  [10:0] cfg_rows,
  input  [15:0] cfg_frames
);

  reg clk_core = 1'b0;
  reg clk_last = 1'b1;

  // clk_core
  // It is read with the formal Verilog reader, since the slang reader has
  // no global clock. A clk_core made there stays constant after setundef.
  always @($global_clock) begin
    clk_core <= !clk_core;
    clk_last <= clk_core;
  end

  always @* begin
    core_toggles : assert (clk_core != clk_last);
  end

  proof_read_pending u_proof (
    .clk_core      (clk_core),
    .rst_request_n (rst_request_n),
    .row_written   (row_written),
    .written_row   (written_row),
    .other_ready   (other_ready),
    .cfg_rows      (cfg_rows),
    .cfg_frames    (cfg_frames)
  );

endmodule
