// ---------------------------------------------------------------
// roc_gate_enable_check.sv : clock-gate enables known after reset
// ---------------------------------------------------------------
`timescale 1ns / 1ps

package roc_gate_enable_pkg;

  int gates    = 0;
  int clocked  = 0;
  int edges    = 0;
  int unknowns = 0;
  bit reported = 1'b0;

endpackage

module roc_gate_enable_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic rst_n,
  input logic ring_rst_n
);

  import roc_gate_enable_pkg::*;

  localparam int SHOWN_LIMIT = 3;

  string gate_path;
  bit    core_reset_seen = 1'b0;
  bit    ring_reset_seen = 1'b0;
  logic  armed;
  int    own_edges = 0;
  int    shown = 0;

  // path of the gate itself
  initial begin
    string path;
    path = $sformatf("%m");
    gate_path = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        gate_path = path.substr(0, i - 1);
        break;
      end
    end
    gates++;
  end

  // Both resets start high in the bench, so the check is armed only
  // after each has been asserted once and while both are released.
  always @(negedge rst_n) core_reset_seen = 1'b1;
  always @(negedge ring_rst_n) ring_reset_seen = 1'b1;

  assign armed = core_reset_seen && ring_reset_seen && rst_n === 1'b1 && ring_rst_n === 1'b1;

  // A gate behind a stopped clock sees no edge, so the clocked gates
  // are counted apart.
  always @(posedge clk) begin
    if ($sampled(armed)) begin
      if (own_edges == 0) clocked++;
      own_edges++;
      edges++;
    end
  end

  // enables as the gate's latch takes them at the rising edge
  enables_known: assert property (@(posedge clk) armed |-> !$isunknown({enable, test_enable}))
    else begin
      unknowns++;
      shown++;
      if (shown <= SHOWN_LIMIT)
        $error("GATE UNKNOWN: %s enable %b test_enable %b at %0.3f ns", gate_path, $sampled(enable),
               $sampled(test_enable), $realtime);
    end

  // A gate never clocked after reset is reported, not judged.
  final begin
    if (own_edges == 0 && $isunknown({enable, test_enable}))
      $display("GATE IDLE UNKNOWN: %s enable %b test_enable %b at the end", gate_path, enable, test_enable);
    if (!reported) begin
      reported = 1'b1;
      $display("GATE CHECK: %0d clock gates, %0d clocked after reset, %0d rising edges, %0d with an unknown enable",
               gates, clocked, edges, unknowns);
    end
  end

endmodule

// resets of the four-state bench
bind roc_clock_gate roc_gate_enable_check u_enable_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .rst_n       (roc_xcheck_tb.rst_n),
  .ring_rst_n  (roc_xcheck_tb.ring_rst_n)
);
