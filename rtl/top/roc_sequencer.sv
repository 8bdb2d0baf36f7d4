// ---------------------------------------------------------------
// roc_sequencer.sv : row sequencer and capture markers
// ---------------------------------------------------------------
module roc_sequencer (
  input  logic        clk_col,
  input  logic        rst_n,
  input  logic        test_enable,

  // burst control
  input  logic        start_toggle,
  input  logic        swap_pending,
  input  logic        active_half,
  input  logic [10:0] cfg_rows,
  input  logic [15:0] cfg_frames,
  input  logic [3:0]  cfg_lat,

  // array control decisions
  output logic [5:0]  array_decision,

  // capture markers
  output logic        seq_valid,
  output logic        seq_row_first,
  output logic        seq_burst_first,
  output logic        seq_swap,

  // row being captured
  output logic [15:0] capture_frame,
  output logic [9:0]  capture_row
);

  localparam int LINE_STAGES = 15;

  logic                         start_seen;
  logic                         running;
  logic [5:0]                   cycle;
  logic [9:0]                   row;
  logic [15:0]                  frame;
  logic                         issued_half;

  logic                         begin_burst;
  logic                         last_cycle;
  logic                         last_row;
  logic                         last_frame;
  logic                         take_swap;

  logic                         conv;
  logic                         row_start;
  logic                         frame_start;
  logic                         row_next;
  logic                         pix_reset;
  logic                         burst;
  logic                         burst_first;
  logic                         swap;

  logic [LINE_STAGES-1:0][3:0]  marker_line;
  logic [3:0]                   insert_stage;
  logic                         capture_last_row;
  logic                         position_clk;
  logic                         line_enable;
  logic                         line_clk;
  logic                         capture_clk;

  // row position
  assign begin_burst = start_toggle != start_seen;
  assign last_cycle  = cycle == 6'd33;
  assign last_row    = {1'b0, row} == cfg_rows - 11'd1;
  assign last_frame  = frame == cfg_frames - 16'd1;

  // A swap is taken once: issued_half runs ahead of active_half until all
  // four quarters have flipped, which also clears swap_pending.
  assign take_swap = running && cycle == 6'd0 && row == 10'd0 && swap_pending && issued_half == active_half;

  // row position, clocked at a burst's start and while it runs
  roc_clock_gate u_position_gate (
    .clk         (clk_col),
    .enable      (begin_burst | running),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge clk_col or negedge rst_n) begin
    if (!rst_n) begin
      start_seen  <= 1'b0;
      issued_half <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      if (take_swap) begin
        issued_half <= ~issued_half;
      end
    end
  end

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle   <= '0;
      row     <= '0;
      frame   <= '0;
    end else begin
      if (begin_burst) begin
        running <= 1'b1;
        cycle   <= '0;
        row     <= '0;
        frame   <= '0;
      end else if (running) begin
        if (!last_cycle) begin
          cycle <= cycle + 6'd1;
        end else begin
          cycle <= '0;
          if (!last_row) begin
            row <= row + 10'd1;
          end else begin
            row <= '0;
            if (!last_frame) begin
              frame <= frame + 16'd1;
            end else begin
              frame   <= '0;
              running <= 1'b0;
            end
          end
        end
      end
    end
  end

  // decisions
  always_ff @(posedge clk_col or negedge rst_n) begin
    if (!rst_n) begin
      conv        <= 1'b0;
      row_start   <= 1'b0;
      frame_start <= 1'b0;
      row_next    <= 1'b0;
      pix_reset   <= 1'b0;
      burst       <= 1'b0;
      burst_first <= 1'b0;
      swap        <= 1'b0;
    end else begin
      conv        <= running && cycle < 6'd32;
      row_start   <= running && cycle == 6'd0;
      frame_start <= running && cycle == 6'd0 && row == 10'd0;
      row_next    <= running && cycle == 6'd32;
      pix_reset   <= running && cycle == 6'd33;
      burst       <= running;
      burst_first <= running && cycle == 6'd0 && row == 10'd0 && frame == 16'd0;
      swap        <= take_swap;
    end
  end

  assign array_decision = {burst, pix_reset, row_next, frame_start, row_start, conv};

  // marker delay line
  // The decision enters at stage 15 - cfg_lat, so the markers pass exactly
  // cfg_lat registers and every output comes straight from a register.
  assign insert_stage = 4'd15 - cfg_lat;

  // The line is clocked while it holds a marker or takes one; with every
  // stage and every decision low it would only shift zeros.
  assign line_enable = (marker_line != '0) | conv | row_start | burst_first | swap;

  roc_clock_gate u_line_gate (
    .clk         (clk_col),
    .enable      (line_enable),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_line <= '0;
    end else begin
      for (int stage = 0; stage < LINE_STAGES; stage++) begin
        if (stage == int'(insert_stage)) begin
          marker_line[stage] <= {conv, row_start, burst_first, swap};
        end else if (stage == 0) begin
          marker_line[stage] <= '0;
        end else begin
          marker_line[stage] <= marker_line[stage-1];
        end
      end
    end
  end

  assign {seq_valid, seq_row_first, seq_burst_first, seq_swap} = marker_line[LINE_STAGES-1];

  // row being captured
  assign capture_last_row = {1'b0, capture_row} == cfg_rows - 11'd1;

  // clocked at a row's first capture, where the numbers move
  roc_clock_gate u_capture_gate (
    .clk         (clk_col),
    .enable      (seq_row_first),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_frame <= '0;
      capture_row   <= '0;
    end else if (seq_row_first) begin
      if (seq_burst_first) begin
        capture_frame <= '0;
        capture_row   <= '0;
      end else if (capture_last_row) begin
        capture_frame <= capture_frame + 16'd1;
        capture_row   <= '0;
      end else begin
        capture_row <= capture_row + 10'd1;
      end
    end
  end

endmodule
