// ---------------------------------------------------------------
// roc_handshake_bind.sv : pedestal handshake checker at the partitions
// ---------------------------------------------------------------
// Bound to every roc_partition, so it watches the handshake at the
// partitions' ports in RTL and at their instance pins in a netlist.
// It stays out of the sign-off bench, which may not reach inside the
// design; make check-handshake runs the bench with it.

module roc_ped_handshake_check (
  input logic        clk_core,
  input logic        rst_n,
  input logic        test_mode,
  input logic        ped_req,
  input logic [7:0]  ped_column,
  input logic        ped_gain,
  input logic [11:0] ped_data,
  input logic        ped_ack
);

  import roc_tb_pkg::*;

  // A free table cycle comes at least once a row (136 cycles).
  localparam int ACK_LIMIT   = 272;
  localparam int ERROR_LIMIT = 5;

  logic  req_before = 1'b0;
  logic  ack_before = 1'b0;
  int    wait_cycles = 0;
  int    errors = 0;
  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic void handshake_error(string text);
    handshake_errors++;
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH ERROR: t=%0.3f ns %s: %s", $realtime, instance_name, text);
  endfunction

  // Values are taken as the partition samples them at its clk_core edge.
  // A requester that is not clocked (the partition bench) may lower
  // ped_req within the cycle in which ped_ack rose, so that pair of
  // changes seen at one edge is taken to be in the legal order.
  always @(posedge clk_core) begin
    if (!rst_n || test_mode) begin
      req_before  = 1'b0;
      ack_before  = 1'b0;
      wait_cycles = 0;
    end else begin
      if ($isunknown({ped_req, ped_ack}))
        handshake_error($sformatf("ped_req %b ped_ack %b", ped_req, ped_ack));
      if (ped_req && !req_before && $isunknown({ped_column, ped_gain, ped_data}))
        handshake_error($sformatf("ped_req raised with column %h gain %b data %h", ped_column, ped_gain,
                                  ped_data));
      if (req_before && !ped_req && !ack_before && !ped_ack) handshake_error("ped_req fell before ped_ack");
      if (!req_before && ped_req && (ack_before || ped_ack))
        handshake_error("ped_req raised again before ped_ack fell");
      if (!ack_before && ped_ack && !req_before) handshake_error("ped_ack raised without ped_req");
      if (ack_before && !ped_ack && (req_before || ped_req))
        handshake_error("ped_ack fell while ped_req was high");
      if (!ack_before && ped_ack) handshake_count++;
      wait_cycles = (ped_req && !ped_ack) ? wait_cycles + 1 : 0;
      if (wait_cycles > handshake_wait_max) handshake_wait_max = wait_cycles;
      if (wait_cycles == ACK_LIMIT)
        handshake_error($sformatf("ped_req high for %0d cycles without ped_ack", ACK_LIMIT));
      req_before = ped_req;
      ack_before = ped_ack;
    end
  end

endmodule

bind roc_partition roc_ped_handshake_check u_ped_handshake_check (
  .clk_core   (clk_core),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .ped_req    (ped_req),
  .ped_column (ped_column),
  .ped_gain   (ped_gain),
  .ped_data   (ped_data),
  .ped_ack    (ped_ack)
);
