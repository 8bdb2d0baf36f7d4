// ---------------------------------------------------------------
// roc_core_port.sv : core side of the ring handshake
// ---------------------------------------------------------------
module roc_core_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,

  // ring request, held until acknowledged
  input  logic        core_request,
  input  logic [1:0]  held_command,
  input  logic [10:0] held_address,
  input  logic [11:0] held_data,
  input  logic [10:0] held_rows,
  input  logic [15:0] held_frames,
  input  logic [11:0] held_ratio,
  input  logic [3:0]  held_lat,
  input  logic        held_stale,

  // ring response
  output logic        core_acknowledge,
  output logic        core_ready,
  output logic        response_error,
  output logic [15:0] response_data,

  // partition clock enables: the burst and each quarter's pedestal wake
  output logic        burst_active,
  output logic [3:0]  ped_wake,

  // burst
  output logic        start_toggle,
  input  logic        end_toggle,
  output logic        swap_pending,
  output logic        active_half,
  input  logic [15:0] capture_frame,
  input  logic [9:0]  capture_row,

  // working copy
  output logic [10:0] cfg_rows,
  output logic [15:0] cfg_frames,
  output logic [11:0] cfg_ratio,
  output logic [3:0]  cfg_lat,

  // shadow pedestal writes
  output logic [3:0]  ped_req,
  output logic [7:0]  ped_column,
  output logic        ped_gain,
  output logic [11:0] ped_data,
  input  logic [3:0]  ped_ack,
  input  logic [3:0]  ped_half
);

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_SWAP  = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;
  localparam logic [1:0] COMMAND_PED   = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    PED_WAIT,
    PED_WRITE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic [1:0]  command;
  logic [10:0] address;
  logic        stale;
  logic        busy;
  logic        busy_next;
  logic        end_seen;
  logic [1:0]  quarter;
  logic        all_flipped;
  logic [15:0] read_value;
  logic        request_take;
  logic        start_take;
  logic        execute;
  logic        ped_enter;
  logic        request_clk;
  logic        config_clk;
  logic        response_clk;
  logic [10:0] rows_clipped;
  logic [15:0] frames_clipped;
  logic [3:0]  lat_clipped;

  roc_sync2 u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (core_request),
    .q     (request_sync)
  );

  // pedestal target
  assign quarter    = address[10:9];
  assign ped_column = address[8:1];
  assign ped_gain   = address[0];

  // register reads
  always_comb begin
    case (address[5:0])
      6'h20:   read_value = {12'd0, stale, active_half, swap_pending, busy};
      6'h21:   read_value = capture_frame;
      6'h22:   read_value = {6'd0, capture_row};
      6'h31:   read_value = {5'd0, cfg_rows};
      6'h32:   read_value = cfg_frames;
      6'h33:   read_value = {4'd0, cfg_ratio};
      default: read_value = {12'd0, cfg_lat};
    endcase
  end

  // working copy limits
  always_comb begin
    if (held_rows == 11'd0) begin
      rows_clipped = 11'd1;
    end else if (held_rows > 11'd1024) begin
      rows_clipped = 11'd1024;
    end else begin
      rows_clipped = held_rows;
    end
  end

  assign frames_clipped = (held_frames == 16'd0) ? 16'd1 : held_frames;
  assign lat_clipped    = (held_lat < 4'd2) ? 4'd2 : held_lat;

  // load conditions of the held request, the working copy and the
  // response, each the enable of its group's clock gate
  assign request_take = (state == IDLE) & request_sync;
  assign execute      = state == EXECUTE;
  assign start_take   = execute & (command == COMMAND_START) & ~busy;
  assign ped_enter    = execute & (command == COMMAND_PED) & ~swap_pending;

  roc_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (request_take),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  roc_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (start_take),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  roc_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (execute),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  // held request
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      command  <= COMMAND_START;
      address  <= '0;
      ped_data <= '0;
      stale    <= 1'b0;
    end else if (request_take) begin
      command  <= held_command;
      address  <= held_address;
      ped_data <= held_data;
      stale    <= held_stale;
    end
  end

  // working copy
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rows   <= 11'h100;
      cfg_frames <= 16'h0001;
      cfg_ratio  <= 12'h100;
      cfg_lat    <= 4'h4;
    end else if (start_take) begin
      cfg_rows   <= rows_clipped;
      cfg_frames <= frames_clipped;
      cfg_ratio  <= held_ratio;
      cfg_lat    <= lat_clipped;
    end
  end

  // command sequence
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      core_acknowledge <= 1'b0;
      ped_req          <= '0;
      start_toggle     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (command == COMMAND_START) begin
            if (!busy) begin
              start_toggle <= ~start_toggle;
            end
            core_acknowledge <= 1'b1;
            state            <= ACKNOWLEDGE;
          end else if (command == COMMAND_SWAP || command == COMMAND_READ || swap_pending) begin
            core_acknowledge <= 1'b1;
            state            <= ACKNOWLEDGE;
          end else begin
            state <= PED_WAIT;
          end
        end

        PED_WAIT: begin
          if (!ped_ack[quarter]) begin
            ped_req[quarter] <= 1'b1;
            state            <= PED_WRITE;
          end
        end

        PED_WRITE: begin
          if (ped_ack[quarter]) begin
            ped_req          <= '0;
            core_acknowledge <= 1'b1;
            state            <= ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_sync) begin
            core_acknowledge <= 1'b0;
            state            <= IDLE;
          end
        end
      endcase
    end
  end

  // Pedestal wake: raised as the port enters the wait, one cycle ahead
  // of ped_req, and held until the edge after ped_req falls, at which
  // the partition drops ped_ack. A partition clock enable, so it has no
  // asynchronous clear: its next state is 0 while rst_n is asserted,
  // and it falls at the first clk_core edge after.
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < 4; q++) begin
      ped_wake[q] <= (ped_enter && quarter == 2'(q))
                   || ((state == PED_WAIT || state == PED_WRITE) && quarter == 2'(q))
                   || ped_req[q];
    end
  end

  // Responses stay out of the reset, so an answer raised just before a core
  // reset still reaches the ring intact.
  always_ff @(posedge response_clk) begin
    if (execute) begin
      response_error <= (command == COMMAND_START && busy) || (command == COMMAND_PED && swap_pending);
      response_data  <= read_value;
    end
  end

  // burst status
  assign busy_next = start_take | (busy & (end_toggle == end_seen));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      end_seen <= end_toggle;
      busy     <= busy_next;
    end
  end

  // The burst flag as a partition clock enable: busy's next state taken
  // by a register without an asynchronous clear, equal to busy but for
  // falling at the first clk_core edge after rst_n is asserted.
  always_ff @(posedge clk_core) begin
    burst_active <= busy_next;
  end

  // pedestal swap
  assign all_flipped = ped_half == {4{~active_half}};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      active_half  <= 1'b0;
    end else if (swap_pending && all_flipped) begin
      swap_pending <= 1'b0;
      active_half  <= ~active_half;
    end else if (state == EXECUTE && command == COMMAND_SWAP) begin
      swap_pending <= 1'b1;
    end
  end

  // core ready
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
