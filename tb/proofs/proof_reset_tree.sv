// ---------------------------------------------------------------
// proof_reset_tree.sv : reset tree under a legal core reset
// ---------------------------------------------------------------
module proof_reset_tree #(
  parameter bit LEGAL = 1
) (
  input  logic       clk_core,
  input  logic       rst_request_n,
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  output logic [4:0] hub_stage_n,
  output logic       ring_reset_n
);

  logic rst_n;

  // LEGAL clear passes the raw reset, which must show the mutant
  proof_reset_stretch #(.EDGES(int'(LEGAL))) u_stretch (
    .clk           (clk_core),
    .rst_request_n (rst_request_n),
    .rst_n         (rst_n)
  );

  roc_reset_tree u_reset_tree (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .clk_ring     (clk_ring),
    .ring_rst_n   (ring_rst_n),
    .hub_stage_n  (hub_stage_n),
    .ring_reset_n (ring_reset_n)
  );

endmodule
