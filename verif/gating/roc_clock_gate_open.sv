// ---------------------------------------------------------------
// roc_clock_gate_open.sv : clock gate model held open
// ---------------------------------------------------------------
module roc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  string scope;
  string kept;
  bit    gating = 1'b0;
  logic  cell_clk;

  // A gate named in +gating_keep (instance paths by their ends, comma
  // separated) keeps the cell, because its registers have no other
  // load enable and forcing it open would change the function.
  function automatic bit listed(string path, string names);
    int    start;
    string name;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        name = names.substr(start, index - 1);
        start = index + 1;
        if (name.len() > 0 && name.len() < path.len()
            && path.substr(path.len() - name.len() - 1, path.len() - 1) == {".", name})
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    scope = $sformatf("%m");
    if ($value$plusargs("gating_keep=%s", kept)) gating = listed(scope, kept);
  end

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (cell_clk)
  );

  assign gated_clk = gating ? cell_clk : clk;

endmodule
