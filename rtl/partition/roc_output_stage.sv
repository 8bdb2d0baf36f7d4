// ---------------------------------------------------------------
// roc_output_stage.sv : bank select and 64-bit clk_word output
// ---------------------------------------------------------------
module roc_output_stage (
  input  logic             clk_core,
  input  logic             clk_word,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       bank_read,
  input  logic             read_odd,
  input  logic [3:0][31:0] bank_data,

  output logic             row_valid,
  output logic [63:0]      row_data
);

  logic [3:0]  latch_select;
  logic        latch_odd;
  logic [3:0]  word_select;
  logic        word_odd;
  logic        word_even_load;
  logic        low_clk;
  logic [31:0] selected;
  logic [31:0] low_half;

  // bank select follows the read through the macro
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      latch_select <= 4'd0;
      latch_odd    <= 1'b0;
      word_select  <= 4'd0;
      word_odd     <= 1'b0;
    end else begin
      latch_select <= bank_read;
      latch_odd    <= read_odd;
      word_select  <= latch_select;
      word_odd     <= latch_odd;
    end
  end

  always_comb begin
    selected = 32'd0;
    for (int bank = 0; bank < 4; bank++) begin
      selected = selected | (bank_data[bank] & {32{word_select[bank]}});
    end
  end

  // low half, even words
  assign word_even_load = (word_select != 4'd0) & ~word_odd;

  roc_clock_gate u_low_gate (
    .clk         (clk_core),
    .enable      (word_even_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (word_even_load) begin
      low_half <= selected;
    end
  end

  // output register
  always_ff @(posedge clk_word) begin
    row_data <= {selected, low_half};
  end

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= (word_select != 4'd0) & word_odd;
    end
  end

endmodule
