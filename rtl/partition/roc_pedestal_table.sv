// ---------------------------------------------------------------
// roc_pedestal_table.sv : pedestal table, active half and writes
// ---------------------------------------------------------------
module roc_pedestal_table (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        table_read,
  input  logic [6:0]  table_word,
  input  logic        swap_flip,

  input  logic        ped_req,
  input  logic [7:0]  ped_column,
  input  logic        ped_gain,
  input  logic [11:0] ped_data,
  output logic        ped_ack,
  output logic        ped_half,

  output logic [47:0] pedestal_word
);

  logic        half_next;
  logic        request_idle;
  logic        request_take;
  logic        staging_clk;
  logic        word_read;
  logic        word_clk;
  logic        write_issue;
  logic        held;
  logic [7:0]  held_column;
  logic        held_gain;
  logic [11:0] held_data;
  logic        address_read;
  logic        address_write;
  logic [7:0]  address;
  logic [3:0]  field_select;
  logic [47:0] write_mask;
  logic [47:0] read_data;

  // active half
  assign half_next = ped_half ^ swap_flip;

  // shadow write handshake
  assign request_idle = ~held & ~address_write & ~ped_ack;
  assign request_take = ped_req & request_idle;
  assign write_issue  = held & ~table_read;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ped_half <= 1'b0;
      held     <= 1'b0;
      ped_ack  <= 1'b0;
    end else begin
      ped_half <= half_next;
      if (request_take) begin
        held <= 1'b1;
      end else if (write_issue) begin
        held <= 1'b0;
      end
      if (address_write) begin
        ped_ack <= 1'b1;
      end else if (!ped_req) begin
        ped_ack <= 1'b0;
      end
    end
  end

  // staging registers, clocked only in the cycle that takes a request
  roc_clock_gate u_staging_gate (
    .clk         (clk_core),
    .enable      (request_take),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (request_take) begin
      held_column <= ped_column;
      held_gain   <= ped_gain;
      held_data   <= ped_data;
    end
  end

  // table address stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      address_read  <= 1'b0;
      address_write <= 1'b0;
      word_read     <= 1'b0;
      address       <= 8'd0;
    end else begin
      address_read  <= table_read;
      word_read     <= address_read;
      address_write <= write_issue;
      if (table_read) begin
        address <= {half_next, table_word};
      end else if (write_issue) begin
        address <= {~ped_half, held_column[7:6], held_column[4:0]};
      end
    end
  end

  // twelve-bit field of the shadow write
  always_comb begin
    field_select = 4'd0;
    field_select[{held_column[5], held_gain}] = 1'b1;
  end

  assign write_mask = {{12{field_select[3]}}, {12{field_select[2]}}, {12{field_select[1]}}, {12{field_select[0]}}};

  roc_sram_256x48 u_table (
    .clk        (clk_core),
    .enable     (address_read | address_write),
    .write      (address_write),
    .read       (address_read),
    .address    (address),
    .write_data ({4{held_data}}),
    .bit_mask   (write_mask),
    .read_data  (read_data)
  );

  // read register at the macro pins, clocked only after a read
  roc_clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (word_read),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    pedestal_word <= read_data;
  end

  shadow_write_half: assert property (@(posedge clk_core) disable iff (!rst_n) !(address_write && (address[7] == ped_half)));

endmodule
