// ---------------------------------------------------------------
// proof_reset_stretch.sv : reset low over at least EDGES clock edges
// ---------------------------------------------------------------
// The reset falls with rst_request_n and rises only after EDGES rising
// edges of clk with rst_request_n high. Every reset that holds over
// EDGES edges passes unchanged, so a proof over all rst_request_n
// covers every such reset. EDGES 0 passes rst_request_n as it is.
module proof_reset_stretch #(
  parameter int EDGES = 1
) (
  input  logic clk,
  input  logic rst_request_n,
  output logic rst_n
);

  logic [EDGES:0] released;

  assign released[0] = rst_request_n;

  for (genvar stage = 1; stage <= EDGES; stage++) begin : g_stage
    always_ff @(posedge clk or negedge rst_request_n) begin
      if (!rst_request_n) begin
        released[stage] <= 1'b0;
      end else begin
        released[stage] <= released[stage - 1];
      end
    end
  end

  assign rst_n = released[EDGES];

endmodule
