// ---------------------------------------------------------------
// roc_array_control.sv : array control registers of one quarter
// ---------------------------------------------------------------
// Every line comes straight from a register. BURST (line 5) holds
// its decision one clk_col cycle longer: burst_tail keeps the last
// cycle's decision, and the line register takes the OR of the two,
// so BURST falls one cycle after its decision does (Interface 1.3).
// rst_n clears both registers at once.
module roc_array_control (
  input  logic       clk_col,
  input  logic       rst_n,
  input  logic [5:0] array_decision,
  output logic [5:0] array_ctl
);

  logic burst_tail;

  always_ff @(posedge clk_col or negedge rst_n) begin
    if (!rst_n) begin
      array_ctl  <= '0;
      burst_tail <= 1'b0;
    end else begin
      array_ctl  <= {array_decision[5] | burst_tail, array_decision[4:0]};
      burst_tail <= array_decision[5];
    end
  end

endmodule
