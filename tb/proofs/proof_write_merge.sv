// ---------------------------------------------------------------
// proof_write_merge.sv : dispatch and write merge under a legal reset
// ---------------------------------------------------------------
module proof_write_merge #(
  parameter bit LEGAL = 1
) (
  input  logic              clk_core,
  input  logic              rst_request_n,
  input  logic              conversion_new,
  input  logic              capture_row_first,
  input  logic              capture_burst_first,
  input  logic              capture_swap,
  input  logic [95:0]       transfer_high,
  input  logic [95:0]       transfer_low,
  input  logic [15:0]       transfer_flag,
  input  logic [3:0][15:0]  lane_result,
  output logic              table_read,
  output logic [6:0]        table_word,
  output logic              swap_flip,
  output logic [3:0]        lane_load,
  output logic [3:0][25:0]  lane_sample,
  output logic [3:0]        lane_odd,
  output logic              write_request,
  output logic              write_pair,
  output logic [7:0]        write_address,
  output logic              write_upper,
  output logic [15:0]       write_even_data,
  output logic [15:0]       write_odd_data,
  output logic              row_written,
  output logic [2:0]        written_row
);

  logic       rst_n;
  logic       dispatch_valid;
  logic [1:0] dispatch_cycle;
  logic [4:0] dispatch_conversion;
  logic [2:0] dispatch_row;
  logic [1:0] dispatch_even_lane;

  // LEGAL clear passes the raw reset, which must show the mutant
  proof_reset_stretch #(.EDGES(int'(LEGAL))) u_stretch (
    .clk           (clk_core),
    .rst_request_n (rst_request_n),
    .rst_n         (rst_n)
  );

  roc_dispatch #(.LANES(4)) u_dispatch (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .conversion_new      (conversion_new),
    .capture_row_first   (capture_row_first),
    .capture_burst_first (capture_burst_first),
    .capture_swap        (capture_swap),
    .transfer_high       (transfer_high),
    .transfer_low        (transfer_low),
    .transfer_flag       (transfer_flag),
    .table_read          (table_read),
    .table_word          (table_word),
    .swap_flip           (swap_flip),
    .dispatch_valid      (dispatch_valid),
    .dispatch_cycle      (dispatch_cycle),
    .dispatch_conversion (dispatch_conversion),
    .dispatch_row        (dispatch_row),
    .dispatch_even_lane  (dispatch_even_lane),
    .lane_load           (lane_load),
    .lane_sample         (lane_sample)
  );

  roc_write_merge #(.LANES(4)) u_write_merge (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .dispatch_valid      (dispatch_valid),
    .dispatch_cycle      (dispatch_cycle),
    .dispatch_conversion (dispatch_conversion),
    .dispatch_row        (dispatch_row),
    .dispatch_even_lane  (dispatch_even_lane),
    .lane_result         (lane_result),
    .lane_odd            (lane_odd),
    .write_request       (write_request),
    .write_pair          (write_pair),
    .write_address       (write_address),
    .write_upper         (write_upper),
    .write_even_data     (write_even_data),
    .write_odd_data      (write_odd_data),
    .row_written         (row_written),
    .written_row         (written_row)
  );

endmodule
