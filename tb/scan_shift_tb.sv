// ---------------------------------------------------------------
// scan_shift_tb.sv : shifts a pattern through every scan chain
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter bit TOP = 1'b0
);

  localparam int    CHAINS    = TOP ? 16 : 4;
  localparam real   PERIOD_NS = 40.0;
  localparam int    EXTRA     = 16;

  logic                clk_core;
  logic                rst_n;
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  // ===============================================================
  // Device
  // ===============================================================
  // Every other input is held low. In test mode the hub passes
  // clk_core to the partition's word and column clock ports.
  if (TOP) begin : g_top
    roc_top dut (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .clk_ring     (1'b0),
      .ring_rst_n   (rst_n),
      .ring_in      (1'b0),
      .ring_out     (),
      .adc_high     ('0),
      .adc_low      ('0),
      .adc_flag     ('0),
      .array_ctl    (),
      .clk_col_out  (),
      .lane_data    (),
      .clk_word_out (),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : g_partition
    roc_partition dut (
      .clk_core        (clk_core),
      .clk_word        (clk_core),
      .clk_col         (clk_core),
      .rst_n           (rst_n),
      .adc_high        ('0),
      .adc_low         ('0),
      .adc_flag        ('0),
      .seq_valid       (1'b0),
      .seq_row_first   (1'b0),
      .seq_burst_first (1'b0),
      .seq_swap        (1'b0),
      .row_ready       (),
      .row_start       (1'b0),
      .row_valid       (),
      .row_data        (),
      .ped_req         (1'b0),
      .ped_column      ('0),
      .ped_gain        (1'b0),
      .ped_data        ('0),
      .ped_ack         (),
      .ped_half        (),
      .cfg_ratio       ('0),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
    );
  end

  // ===============================================================
  // Shift clock
  // ===============================================================
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // ===============================================================
  // Chain lengths from the netlist trace
  // ===============================================================
  int length   [CHAINS];
  int inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ===============================================================
  // Pattern
  // ===============================================================
  // One 32-bit LFSR a chain, seeded apart, so that neighbouring
  // chains never carry the same bits.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'hace1_0001 ^ (32'h9e37_79b9 * (chain + 1));
    for (int step = 0; step <= cycle % 4096; step++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
    return state[0] ^ logic'(cycle / 4096);
  endfunction

  // ===============================================================
  // Pin timing
  // ===============================================================
  // With +pin_timing the ports are driven and read at the pins as a
  // tester would, within the shift budgets: half the period on each
  // side of the top's mean register clock, which +clock_early and
  // +clock_late give in ns after the clk_core pin. Without it the bench
  // shifts at the falling edge, for zero-delay netlists.
  localparam real STROBE_LEAD_NS = 0.1;

  bit  pin_timing;
  real clock_early;
  real clock_late;

  initial begin
    pin_timing = $test$plusargs("pin_timing");
    if (pin_timing) begin
      if (!$value$plusargs("clock_early=%f", clock_early) || !$value$plusargs("clock_late=%f", clock_late)) begin
        $fatal(1, "pin timing needs +clock_early and +clock_late");
      end
      if (clock_early < 0.0 || clock_late < clock_early || clock_late + STROBE_LEAD_NS >= PERIOD_NS / 2.0) begin
        $fatal(1, "clock arrival %.4f to %.4f ns leaves no valid window", clock_early, clock_late);
      end
      $display("pin timing: scan_in valid from %.4f ns before to %.4f ns after its capturing clk_core edge",
               PERIOD_NS / 2.0 - clock_late, clock_early);
      $display("pin timing: scan_out valid from %.4f ns after its launching edge to %.4f ns after the next",
               PERIOD_NS / 2.0 + clock_late, clock_early);
    end
  end

  // ---------------------------------------------------------------
  // Output events
  // ---------------------------------------------------------------
  realtime last_edge;
  realtime changed_at   [CHAINS];
  realtime earliest_out [CHAINS];
  realtime latest_out   [CHAINS];
  bit      counting;

  initial begin
    last_edge = 0.0;
    counting  = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      changed_at[chain]   = 0.0;
      earliest_out[chain] = PERIOD_NS;
      latest_out[chain]   = 0.0;
    end
  end

  always @(posedge clk_core) last_edge = $realtime;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_watch
    always @(scan_out[chain]) begin
      changed_at[chain] = $realtime;
      if (counting) begin
        if ($realtime - last_edge < earliest_out[chain]) earliest_out[chain] = $realtime - last_edge;
        if ($realtime - last_edge > latest_out[chain])   latest_out[chain]   = $realtime - last_edge;
      end
    end
  end

  // ===============================================================
  // Shift
  // ===============================================================
  // Bit k enters before rising edge k, so with L registers it is at
  // scan_out from edge k+L-1 until edge k+L, where it is sampled at
  // the falling edge.
  int errors [CHAINS];
  int checked[CHAINS];

  function automatic void compare(int chain, int sent, string what);
    logic expected;
    expected = pattern_bit(chain, sent) ^ logic'(inverted[chain]);
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < 4) begin
        $display("chain %0d: bit %0d came out as %b, expected %b%s", chain, sent, scan_out[chain], expected, what);
      end
      errors[chain]++;
    end
  endfunction

  // A bit read before edge k must have held from the start of its
  // valid window until clock_early after edge k.
  function automatic void check_held(int chain, int sent, realtime valid_from);
    if (changed_at[chain] > valid_from) begin
      if (errors[chain] < 4) begin
        $display("chain %0d: bit %0d moved at %.3f ns, inside its window from %.3f ns to %.3f ns",
                 chain, sent, changed_at[chain], valid_from, $realtime);
      end
      errors[chain]++;
    end
  endfunction

  initial begin
    int cycles;
    int failed;

    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // every chain is filled and then emptied once more
    cycles = 2 * longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    if (!pin_timing) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern_bit(chain, cycle);
        end
        @(negedge clk_core);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int sent;
          sent = cycle - length[chain] + 1;
          if (length[chain] > 0 && sent >= 0) begin
            compare(chain, sent, "");
          end
        end
      end
    end else begin
      realtime edge_time;
      realtime valid_from;

      // Pass c waits for edge c-1, drives bit c and reads bit c-L,
      // which left the chain at that edge. scan_in is X wherever the
      // budget lets the tester move it, so that a register sampling it
      // outside its window takes an X.
      counting = 1'b1;
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        @(posedge clk_core);
        edge_time = $realtime;
        #(clock_early);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int sent;
          sent = cycle - 1 - length[chain];
          if (cycle > 0 && length[chain] > 0 && sent >= 0) begin
            check_held(chain, sent, valid_from);
          end
        end
        if (cycle == cycles) begin
          break;
        end

        scan_in = 'x;
        #(edge_time + PERIOD_NS / 2.0 + clock_late - $realtime);
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern_bit(chain, cycle);
        end
        valid_from = $realtime;

        #(edge_time + PERIOD_NS - STROBE_LEAD_NS - $realtime);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int sent;
          sent = cycle - length[chain];
          if (length[chain] > 0 && sent >= 0) begin
            compare(chain, sent, " before the rising edge");
          end
        end
      end
      counting = 1'b0;
    end

    // ===============================================================
    // Result
    // ===============================================================
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0 || errors[chain] > 0 || checked[chain] <= length[chain]) begin
        failed++;
        $display("chain %2d  length %5d  FAIL  %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
      end else begin
        $display("chain %2d  length %5d  pass  %0d bits returned", chain, length[chain], checked[chain]);
      end
      if (pin_timing) begin
        $display("chain %2d  scan_out changed %.3f ns to %.3f ns after the clk_core edge",
                 chain, earliest_out[chain], latest_out[chain]);
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d chains did not return the pattern", failed, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
