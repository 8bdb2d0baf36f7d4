// ---------------------------------------------------------------
// roc_clock_hub.sv : divided clocks and last reset stage
// ---------------------------------------------------------------
module roc_clock_hub #(
  parameter bit PARTITION = 1'b1
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       reset_stage_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       partition_enable,
  output logic       reset_n,
  output logic       clock_run,
  output logic       clk_word,
  output logic       clk_col,
  output logic [1:0] divider_phase,
  output logic       partition_clk_core,
  output logic       partition_clk_word,
  output logic       partition_clk_col
);

  logic word;
  logic col;
  logic word_next;
  logic col_next;

  // last reset stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= reset_stage_n;
    end
  end

  // Clock run: the same reset stage sampled by a register without an
  // asynchronous clear, so it rises at reset_n's edge and falls at the
  // first clk_core edge after rst_n is asserted. It alone clears the
  // dividers and opens the partition gates, so their next state and
  // enable change only at clk_core edges whatever the phase of rst_n.
  // Its own D input changes at any time when rst_n falls; it is then
  // the one register to settle, with a clk_core period before the
  // dividers take it.
  always_ff @(posedge clk_core) begin
    clock_run <= reset_stage_n;
  end

  // dividers
  // The reset clears them through the next-state logic, so no forwarded
  // phase is cut short.
  assign word_next = clock_run & ~word;
  assign col_next  = clock_run & (col ^ ~word);

  roc_divider_register u_word_divider (
    .clk (clk_core),
    .d   (word_next),
    .q   (word)
  );

  roc_divider_register u_col_divider (
    .clk (clk_core),
    .d   (col_next),
    .q   (col)
  );

  assign divider_phase = {col, word};

  // test clock selection
  roc_clock_mux u_word_mux (
    .clk_0   (word),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (clk_word)
  );

  roc_clock_mux u_col_mux (
    .clk_0   (col),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (clk_col)
  );

  // Partition clocks: each of the three clocks sent to the partition
  // passes a clock gate after the test multiplexers, open while the
  // partition has work and in scan and test mode. The hub's own
  // branches (framer slice, array control, forwarded clocks) stay free.
  if (PARTITION) begin : g_partition
    logic gate_test;

    assign gate_test = scan_en | test_mode;

    roc_clock_gate u_core_gate (
      .clk         (clk_core),
      .enable      (partition_enable),
      .test_enable (gate_test),
      .gated_clk   (partition_clk_core)
    );

    roc_clock_gate u_word_gate (
      .clk         (clk_word),
      .enable      (partition_enable),
      .test_enable (gate_test),
      .gated_clk   (partition_clk_word)
    );

    roc_clock_gate u_col_gate (
      .clk         (clk_col),
      .enable      (partition_enable),
      .test_enable (gate_test),
      .gated_clk   (partition_clk_col)
    );
  end else begin : g_no_partition
    assign partition_clk_core = 1'b0;
    assign partition_clk_word = 1'b0;
    assign partition_clk_col  = 1'b0;
  end

endmodule
