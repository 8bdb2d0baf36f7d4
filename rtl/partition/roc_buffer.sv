// ---------------------------------------------------------------
// roc_buffer.sv : corner-turn banks and their read registers
// ---------------------------------------------------------------
module roc_buffer (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             write_request,
  input  logic             write_pair,
  input  logic [7:0]       write_address,
  input  logic             write_upper,
  input  logic [15:0]      write_even_data,
  input  logic [15:0]      write_odd_data,

  input  logic             read_request,
  input  logic [1:0]       read_bank,
  input  logic [7:0]       read_address,

  output logic [3:0]       bank_read,
  output logic             read_odd,
  output logic [3:0][31:0] bank_data
);

  logic [1:0]       pair_write;
  logic [1:0][7:0]  pair_address;
  logic             lower_write;
  logic [1:0]       write_slot;
  logic [3:0]       hold_valid;
  logic             hold_match;
  logic [31:0]      write_mask;
  logic [3:0]       bank_loaded;
  logic [3:0]       hold_load;
  logic [3:0]       hold_clk;
  logic [3:0][15:0] hold_even;
  logic [3:0][15:0] hold_odd;
  logic [3:0]       bank_clk;
  logic [3:0][31:0] read_data;

  // Whole words: an even conversion's half-words wait in the holding
  // register of their dispatch cycle, and the odd conversion's write in
  // the same cycle takes them with its own, so every word is written
  // once with every mask bit set. A reset empties the holding
  // registers; an odd write whose even conversion fell into the reset
  // finds its register empty and writes its upper halves alone, as the
  // bank would then hold.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pair_write   <= 2'd0;
      pair_address <= '0;
      bank_read    <= 4'd0;
      lower_write  <= 1'b0;
      write_slot   <= 2'd0;
      bank_loaded  <= 4'd0;
      read_odd     <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_write[pair] <= write_request & write_upper & (write_pair == pair[0]);
        if (write_request && write_upper && write_pair == pair[0]) begin
          pair_address[pair] <= write_address;
        end else begin
          pair_address[pair] <= read_address;
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        bank_read[bank] <= read_request & (read_bank == bank[1:0]);
      end
      lower_write <= write_request & ~write_upper;
      write_slot  <= write_address[5:4];
      bank_loaded <= bank_read;
      read_odd    <= read_address[0];
    end
  end

  // holding registers, one clock gate for each dispatch cycle
  for (genvar slot = 0; slot < 4; slot++) begin : g_hold
    assign hold_load[slot] = lower_write & (write_slot == 2'(slot));

    roc_clock_gate u_hold_gate (
      .clk         (clk_core),
      .enable      (hold_load[slot]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[slot])
    );

    always_ff @(posedge hold_clk[slot]) begin
      if (hold_load[slot]) begin
        hold_even[slot] <= write_even_data;
        hold_odd[slot]  <= write_odd_data;
      end
    end

    always_ff @(posedge hold_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[slot] <= 1'b0;
      end else if (hold_load[slot]) begin
        hold_valid[slot] <= 1'b1;
      end
    end
  end

  assign hold_match = hold_valid[write_slot];
  assign write_mask = {16'hFFFF, {16{hold_match}}};

  // banks 0 and 1 form pair A, banks 2 and 3 pair B
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    roc_sram_256x32 u_bank (
      .clk        (clk_core),
      .enable     (pair_write[bank / 2] | bank_read[bank]),
      .write      (pair_write[bank / 2]),
      .read       (bank_read[bank]),
      .address    (pair_address[bank / 2]),
      .write_data ((bank % 2 == 0) ? {write_even_data, hold_even[write_slot]} : {write_odd_data, hold_odd[write_slot]}),
      .bit_mask   (write_mask),
      .read_data  (read_data[bank])
    );

    // read register at the macro pins, clocked only after a read
    roc_clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (bank_loaded[bank]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[bank])
    );

    always_ff @(posedge bank_clk[bank]) begin
      bank_data[bank] <= read_data[bank];
    end

    bank_single_access: assert property (@(posedge clk_core) disable iff (!rst_n) !(pair_write[bank / 2] && bank_read[bank]));
  end

endmodule
