// ---------------------------------------------------------------
// proof_read_pending.sv : read control against its count mutant
// ---------------------------------------------------------------
module proof_read_pending #(
  parameter bit ROW_PACING = 1,
  parameter bit SAME_READY = 1,
  parameter bit INVARIANTS = 1,
  parameter int REACH      = 0
) (
  input  logic        clk_core,
  input  logic        rst_request_n,
  input  logic        row_written,
  input  logic [2:0]  written_row,
  input  logic [2:0]  other_ready,
  input  logic [10:0] cfg_rows,
  input  logic [15:0] cfg_frames
);

  logic       rst_n;
  logic       clk_word;
  logic       row_start;
  logic [3:0] framer_ready;
  logic [7:0] row_gap;
  logic [3:0] pending_sum;

  logic       ready_rtl;
  logic       request_rtl;
  logic [1:0] bank_rtl;
  logic [7:0] address_rtl;
  logic       pair_rtl;
  logic       ready_mutant;
  logic       request_mutant;
  logic [1:0] bank_mutant;
  logic [7:0] address_mutant;
  logic       pair_mutant;

  // reset released on a clk_core edge (Specification, section 2.2)
  proof_reset_stretch #(.EDGES(1)) u_stretch (
    .clk           (clk_core),
    .rst_request_n (rst_request_n),
    .rst_n         (rst_n)
  );

  // word divider of the hubs
  // Every hub divides one clk_core arrival and releases on the same edge
  // (Specification, section 2.1), so one divider clocks both the read
  // control and the framer control.
  always_ff @(posedge clk_core) begin
    clk_word <= rst_n & ~clk_word;
  end

  roc_read_control u_read_control (
    .clk_core     (clk_core),
    .clk_word     (clk_word),
    .rst_n        (rst_n),
    .row_written  (row_written),
    .written_row  (written_row),
    .row_start    (row_start),
    .row_ready    (ready_rtl),
    .read_request (request_rtl),
    .read_bank    (bank_rtl),
    .read_address (address_rtl),
    .read_pair    (pair_rtl)
  );

  roc_read_control_mutant u_read_mutant (
    .clk_core     (clk_core),
    .clk_word     (clk_word),
    .rst_n        (rst_n),
    .row_written  (row_written),
    .written_row  (written_row),
    .row_start    (row_start),
    .row_ready    (ready_mutant),
    .read_request (request_mutant),
    .read_bank    (bank_mutant),
    .read_address (address_mutant),
    .read_pair    (pair_mutant)
  );

  // the four partitions raise row_ready on the same edge
  // (Specification, sections 2.2, 3.4, 4.1 and 4.2)
  assign framer_ready = SAME_READY ? {4{ready_rtl}} : {other_ready, ready_rtl};

  roc_framer_control u_framer_control (
    .clk_word       (clk_word),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .row_ready      (framer_ready),
    .row_start      (row_start),
    .cfg_rows       (cfg_rows),
    .cfg_frames     (cfg_frames),
    .header_strobe  (),
    .crc_strobe     (),
    .frame_number   (),
    .row_number     (),
    .last_of_burst  (),
    .first_of_frame (),
    .end_toggle     ()
  );

  // clk_core edges since the last row_written, 255 for none
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      row_gap <= 8'd255;
    end else if (row_written) begin
      row_gap <= 8'd1;
    end else if (row_gap != 8'd255) begin
      row_gap <= row_gap + 8'd1;
    end
  end

  // rows written 136 clk_core edges apart at least
  // (Specification, sections 1.2 and 3.4; Interface, sections 1.3 and 4.3)
  always_comb begin
    if (ROW_PACING && row_gap < 8'd136) begin
      assume (!row_written);
    end
  end

  // miter
  // The mutant holds bit 2 of this sum at 0, so a sum below 4 leaves it
  // equal to the RTL.
  assign pending_sum = u_read_control.pending + {3'd0, row_written};

  always_comb begin
    pending_limit : assert (pending_sum <= 4'd3);
    outputs_equal : assert (ready_rtl == ready_mutant && request_rtl == request_mutant &&
                            bank_rtl == bank_mutant && address_rtl == address_mutant &&
                            pair_rtl == pair_mutant);
  end

  // induction invariants
  // The age counts clk_core edges since the edge that launched the
  // packet, and the gap runs 4 or 5 edges ahead of it from the row that
  // the packet reads. The next row can then only come at age 132 or
  // later, and is launched as soon as the packet ends.
  logic [3:0] pending;
  logic       sending;
  logic [6:0] word_count;
  logic [8:0] age;
  logic [8:0] gap;

  assign pending    = u_read_control.pending;
  assign sending    = u_framer_control.sending;
  assign word_count = u_framer_control.word_count;
  assign age        = {1'b0, word_count, 1'b0} + {8'd0, ~clk_word};
  assign gap        = {1'b0, row_gap};

  if (INVARIANTS) begin : invariant
    always_comb begin
      one_pending  : assert (pending <= 4'd1);
      count_limit  : assert (sending ? word_count <= 7'd66 : word_count == 7'd0 || word_count == 7'd67);
      start_launch : assert (row_start == (sending && word_count == 7'd0));
      start_delay  : assert (u_read_control.start_last == (sending && (age == 9'd1 || age == 9'd2)));
      launched_row : assert (!(sending && age == 9'd0) || (pending == 4'd1 && (gap == 9'd4 || gap == 9'd5)));
      packet_age   : assert (!(sending && age != 9'd0 && pending == 4'd0) || gap == age + 9'd4 || gap == age + 9'd5);
      late_row     : assert (!(sending && age != 9'd0 && pending == 4'd1) || (age >= 9'd132 && gap + 9'd131 <= age));
      waiting_row  : assert (!(!sending && pending == 4'd1) || gap <= 9'd5);
      ready_early  : assert (!(ready_rtl && pending == 4'd0) || (sending && age == 9'd1));
      ready_late   : assert (!(!ready_rtl && pending == 4'd1) || gap <= 9'd2);
      same_pending : assert (u_read_control.pending == u_read_mutant.pending);
      same_state   : assert (u_read_control.start_last == u_read_mutant.start_last &&
                             u_read_control.last_row == u_read_mutant.last_row &&
                             u_read_control.read_row == u_read_mutant.read_row &&
                             u_read_control.read_word == u_read_mutant.read_word &&
                             request_rtl == request_mutant && ready_rtl == ready_mutant);
    end
  end

  // reach checks
  // Each claims a state of a working readout unreachable and must fail,
  // so a stopped clock or an assumption that excludes the readout
  // cannot pass unseen.
  if (REACH == 1) begin : reach_read
    always_comb begin
      no_read : assert (!u_read_control.start_seen);
    end
  end

  if (REACH == 2) begin : reach_late
    always_comb begin
      no_late_row : assert (!(sending && row_written));
    end
  end

  if (REACH == 3) begin : reach_second
    always_comb begin
      no_second_packet : assert (!(u_read_control.start_seen && u_framer_control.row_number == 10'd1));
    end
  end

endmodule
