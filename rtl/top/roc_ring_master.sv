// ---------------------------------------------------------------
// roc_ring_master.sv : slow-control ring master, node 0
// ---------------------------------------------------------------
module roc_ring_master (
  input  logic        clk_ring,
  input  logic        rst_n,

  // ring
  input  logic        ring_in,
  output logic        ring_out,

  // core request, held until acknowledged
  output logic        core_request,
  output logic [1:0]  held_command,
  output logic [10:0] held_address,
  output logic [11:0] held_data,
  output logic [10:0] held_rows,
  output logic [15:0] held_frames,
  output logic [11:0] held_ratio,
  output logic [3:0]  held_lat,
  output logic        held_stale,

  // core response
  input  logic        core_acknowledge,
  input  logic        core_ready,
  input  logic        response_error,
  input  logic [15:0] response_data
);

  // ---------------------------------------------------------------
  // Frame types and core commands
  // ---------------------------------------------------------------
  localparam logic [2:0] TYPE_EMPTY    = 3'd0;
  localparam logic [2:0] TYPE_WRITE    = 3'd1;
  localparam logic [2:0] TYPE_READ     = 3'd2;
  localparam logic [2:0] TYPE_ACK      = 3'd3;
  localparam logic [2:0] TYPE_ERROR    = 3'd4;
  localparam logic [2:0] TYPE_NOT_EXEC = 3'd5;

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_SWAP  = 2'd1;
  localparam logic [1:0] COMMAND_READ  = 2'd2;
  localparam logic [1:0] COMMAND_PED   = 2'd3;

  // ---------------------------------------------------------------
  // Receiver
  // ---------------------------------------------------------------
  // ring_in passes two registers outside the reset, matching the two
  // stages of the reset synchronizer, so a frame that starts in the first
  // cycle after ring_rst_n rises at the pin is still received whole.
  logic [1:0]  input_delay;
  logic        receive_bit;
  logic        receiving;
  logic [5:0]  receive_count;
  logic [46:0] receive_shift;
  logic        receive_done;

  always_ff @(posedge clk_ring) begin
    input_delay <= {input_delay[0], ring_in};
  end

  assign receive_bit = input_delay[1];

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      receiving     <= 1'b0;
      receive_count <= '0;
      receive_done  <= 1'b0;
    end else begin
      receive_done <= receiving && receive_count == 6'd46;
      if (!receiving) begin
        receiving     <= receive_bit;
        receive_count <= '0;
      end else begin
        receive_count <= receive_count + 6'd1;
        if (receive_count == 6'd46) begin
          receiving <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (receiving) begin
      receive_shift <= {receive_shift[45:0], receive_bit};
    end
  end

  // received frame fields
  logic [2:0] receive_type;
  logic       receive_lap;
  logic [3:0] receive_dest;
  logic       receive_request;
  logic       receive_keep;
  logic       receive_removed;

  assign receive_type    = receive_shift[46:44];
  assign receive_lap     = receive_shift[43];
  assign receive_dest    = receive_shift[42:39];
  assign receive_request = receive_type == TYPE_WRITE || receive_type == TYPE_READ;
  assign receive_keep    = !receive_lap && (receive_dest != 4'd0 || receive_request);
  assign receive_removed = receive_type != TYPE_EMPTY && !receive_keep;

  // ---------------------------------------------------------------
  // Two-frame queue
  // ---------------------------------------------------------------
  // Entry 0 is the head. A request to node 0 waits in the queue until it
  // is executed at the head, so accesses run in arrival order.
  logic [1:0]       entry_valid;
  logic [1:0]       entry_ready;
  logic [1:0][46:0] entry_frame;

  logic [1:0]       next_valid;
  logic [1:0]       next_ready;
  logic [1:0][46:0] next_frame;

  logic             push;
  logic             pop;
  logic [46:0]      push_frame;
  logic             lost_event;

  logic             head_done;
  logic [46:0]      response_frame;

  // A READ of LOST for node 0 takes the count into its data field as it
  // enters the queue, so removals that overtake it while it waits are
  // not counted in its answer.
  logic [15:0]      lost_count;
  logic             receive_lost_read;

  assign push              = receive_done && receive_keep && !entry_valid[1];
  assign lost_event        = receive_done && (receive_removed || (receive_keep && entry_valid[1]));
  assign receive_lost_read = receive_type == TYPE_READ && receive_dest == 4'd0 && receive_shift[31:16] == 16'h0008;
  assign push_frame        = {receive_shift[46:44], 1'b1, receive_shift[42:16],
                              receive_lost_read ? lost_count : receive_shift[15:0]};

  always_comb begin
    next_valid = entry_valid;
    next_ready = entry_ready;
    next_frame = entry_frame;

    if (head_done) begin
      next_ready[0] = 1'b1;
      next_frame[0] = response_frame;
    end

    if (pop) begin
      next_valid    = {1'b0, entry_valid[1]};
      next_ready    = {1'b0, entry_ready[1]};
      next_frame[0] = entry_frame[1];
    end

    if (push) begin
      if (next_valid[0]) begin
        next_valid[1] = 1'b1;
        next_ready[1] = receive_dest != 4'd0;
        next_frame[1] = push_frame;
      end else begin
        next_valid[0] = 1'b1;
        next_ready[0] = receive_dest != 4'd0;
        next_frame[0] = push_frame;
      end
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_ready <= next_ready;
    end
  end

  always_ff @(posedge clk_ring) begin
    entry_frame <= next_frame;
  end

  // ---------------------------------------------------------------
  // Head execution
  // ---------------------------------------------------------------
  logic [2:0]  head_type;
  logic [3:0]  head_src;
  logic [2:0]  head_tag;
  logic [15:0] head_addr;
  logic [15:0] head_data;
  logic        head_pending;
  logic        head_write;

  assign head_type    = entry_frame[0][46:44];
  assign head_src     = entry_frame[0][38:35];
  assign head_tag     = entry_frame[0][34:32];
  assign head_addr    = entry_frame[0][31:16];
  assign head_data    = entry_frame[0][15:0];
  assign head_pending = entry_valid[0] && !entry_ready[0];
  assign head_write   = head_type == TYPE_WRITE;

  // address decode
  logic address_id;
  logic address_hold;
  logic address_lost;
  logic address_start;
  logic address_swap;
  logic address_core_read;
  logic address_ped;
  logic core_access;
  logic local_valid;

  assign address_id        = head_addr == 16'h0000;
  assign address_hold      = head_addr >= 16'h0001 && head_addr <= 16'h0004;
  assign address_lost      = head_addr == 16'h0008;
  assign address_start     = head_addr == 16'h0010;
  assign address_swap      = head_addr == 16'h0011;
  assign address_core_read = (head_addr >= 16'h0020 && head_addr <= 16'h0022) || (head_addr >= 16'h0031 && head_addr <= 16'h0034);
  assign address_ped       = head_addr[15:11] == 5'b00010;

  assign core_access = head_write ? (address_start || address_swap || address_ped) : address_core_read;
  assign local_valid = head_write ? address_hold : (address_id || address_hold || address_lost);

  // holding registers and counters
  logic [10:0] hold_rows;
  logic [15:0] hold_frames;
  logic [11:0] hold_ratio;
  logic [3:0]  hold_lat;
  logic        stale;
  logic [15:0] local_read;

  always_comb begin
    if (address_id) begin
      local_read = 16'hB0C1;
    end else if (address_lost) begin
      local_read = head_data;
    end else begin
      case (head_addr[2:0])
        3'd1:    local_read = {5'd0, hold_rows};
        3'd2:    local_read = hold_frames;
        3'd3:    local_read = {4'd0, hold_ratio};
        default: local_read = {12'd0, hold_lat};
      endcase
    end
  end

  // core handshake
  logic acknowledge_sync;
  logic ready_sync;
  logic local_done;
  logic take_response;
  logic not_executed;
  logic raise_request;
  logic [1:0]  command;
  logic [2:0]  result_type;
  logic [15:0] result_data;

  roc_sync2 u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  roc_sync2 u_ready_sync (
    .clk   (clk_ring),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // An acknowledge that arrives while the request is up belongs to it: the
  // action is done even if the core has gone into reset since.
  assign local_done    = head_pending && !core_access;
  assign take_response = head_pending && core_request && acknowledge_sync;
  assign not_executed  = head_pending && core_access && !ready_sync && !take_response;
  assign raise_request = head_pending && core_access && !core_request && ready_sync && !acknowledge_sync;
  assign head_done     = local_done || take_response || not_executed;

  always_comb begin
    if (address_start) begin
      command = COMMAND_START;
    end else if (address_swap) begin
      command = COMMAND_SWAP;
    end else if (head_write) begin
      command = COMMAND_PED;
    end else begin
      command = COMMAND_READ;
    end
  end

  // response frame
  always_comb begin
    if (not_executed) begin
      result_type = TYPE_NOT_EXEC;
    end else if (local_done ? !local_valid : response_error) begin
      result_type = TYPE_ERROR;
    end else begin
      result_type = TYPE_ACK;
    end
  end

  always_comb begin
    if (result_type != TYPE_ACK) begin
      result_data = '0;
    end else if (head_write) begin
      result_data = head_data;
    end else if (local_done) begin
      result_data = local_read;
    end else begin
      result_data = response_data;
    end
  end

  assign response_frame = {result_type, 1'b1, head_src, 4'd0, head_tag, head_addr, result_data};

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      core_request <= 1'b0;
    end else if (raise_request) begin
      core_request <= 1'b1;
    end else if (take_response || not_executed) begin
      core_request <= 1'b0;
    end
  end

  // Held values are not cleared by the ring reset, so a core action already
  // taken still reads the values it was started with.
  always_ff @(posedge clk_ring) begin
    if (raise_request) begin
      held_command <= command;
      held_address <= head_addr[10:0];
      held_data    <= head_data[11:0];
      held_rows    <= hold_rows;
      held_frames  <= hold_frames;
      held_ratio   <= hold_ratio;
      held_lat     <= hold_lat;
      held_stale   <= stale;
    end
  end

  // holding registers
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      hold_rows   <= 11'h100;
      hold_frames <= 16'h0001;
      hold_ratio  <= 12'h100;
      hold_lat    <= 4'h4;
      stale       <= 1'b0;
    end else begin
      if (local_done && head_write && address_hold) begin
        stale <= 1'b1;
        case (head_addr[2:0])
          3'd1:    hold_rows   <= head_data[10:0];
          3'd2:    hold_frames <= head_data;
          3'd3:    hold_ratio  <= head_data[11:0];
          default: hold_lat    <= head_data[3:0];
        endcase
      end else if (take_response && address_start && !response_error) begin
        stale <= 1'b0;
      end
    end
  end

  // removed frames
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (lost_event && lost_count != 16'hFFFF) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Slot transmitter
  // ---------------------------------------------------------------
  logic [5:0]  slot_count;
  logic        slot_start;
  logic [47:0] transmit_shift;

  // The count starts at 2 for the same reason, so the first slot leaves
  // 64 cycles after the pin is released.
  assign slot_start = slot_count == 6'd63;
  assign pop        = slot_start && entry_valid[0] && entry_ready[0];

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      slot_count     <= 6'd2;
      transmit_shift <= '0;
    end else begin
      slot_count <= slot_count + 6'd1;
      if (!slot_start) begin
        transmit_shift <= {transmit_shift[46:0], 1'b0};
      end else if (pop) begin
        transmit_shift <= {1'b1, entry_frame[0]};
      end else begin
        transmit_shift <= {1'b1, 47'd0};
      end
    end
  end

  assign ring_out = transmit_shift[47];

endmodule
