// ---------------------------------------------------------------
// roc_gating_check.sv : checkers of every clock-gated register group
// ---------------------------------------------------------------
`timescale 1ns / 1ps

package roc_gating_check_pkg;

  localparam int ERROR_LIMIT = 5;

  longint reads[string];
  longint errors[string];
  int     error_total = 0;
  bit     summary_done = 1'b0;

  function automatic void count_read(string group);
    if (reads.exists(group)) reads[group]++;
    else reads[group] = 1;
    if (!errors.exists(group)) errors[group] = 0;
  endfunction

  function automatic void group_error(string group, string scope, string text);
    errors[group]++;
    error_total++;
    if (errors[group] <= ERROR_LIMIT) $display("GATING ERROR: t=%0.3f ns %s %s: %s", $realtime, group, scope, text);
  endfunction

  // A difference at a read is an update that the gate lost or added.
  function automatic void compare(string group, string scope, logic [255:0] register, logic [255:0] shadow);
    count_read(group);
    if (register !== shadow) group_error(group, scope, $sformatf("register %0h, shadow %0h", register, shadow));
  endfunction

  // the first checker to finish prints the totals for all
  function automatic void print_summary();
    if (summary_done) return;
    summary_done = 1'b1;
    foreach (reads[group])
      $display("GATING: group %s, %0d reads compared, %0d errors", group, reads[group], errors[group]);
    $display("GATING: %0d errors", error_total);
  endfunction

endpackage

// ===============================================================
// Partition: read registers, staging, table word, transfer
// ===============================================================

module roc_gating_partition_check #(
  parameter int LANES = 4
) (
  input logic                   clk_core,
  input logic                   rst_n,
  input logic                   test_enable,
  input logic                   scan_en,

  // bank read registers
  input logic [3:0]             bank_read,
  input logic [3:0][31:0]       bank_macro_data,
  input logic [3:0][31:0]       bank_data,
  input logic [3:0]             word_select,

  // staging registers
  input logic                   ped_req,
  input logic                   held,
  input logic                   address_write,
  input logic                   ped_ack,
  input logic [7:0]             ped_column,
  input logic                   ped_gain,
  input logic [11:0]            ped_data,
  input logic [7:0]             held_column,
  input logic                   held_gain,
  input logic [11:0]            held_data,

  // table word register
  input logic                   address_read,
  input logic [47:0]            table_macro_data,
  input logic [47:0]            pedestal_word,
  input logic [LANES-1:0]       lane_load,
  input logic [LANES-1:0]       lane_odd,

  // transfer register
  input logic                   capture_toggle,
  input logic                   toggle_seen,
  input logic                   capture_valid,
  input logic [95:0]            capture_high,
  input logic [95:0]            capture_low,
  input logic [15:0]            capture_flag,
  input logic [95:0]            transfer_high,
  input logic [95:0]            transfer_low,
  input logic [15:0]            transfer_flag,
  input logic                   table_valid
);

  import roc_gating_check_pkg::*;

  string                  scope;
  logic [3:0]             bank_loaded;
  logic [3:0][31:0]       shadow_bank;
  logic [7:0]             shadow_column;
  logic                   shadow_gain;
  logic [11:0]            shadow_data;
  logic                   word_read;
  logic [47:0]            shadow_word;
  logic [LANES-1:0]       lane_taken;
  logic [95:0]            shadow_high;
  logic [95:0]            shadow_low;
  logic [15:0]            shadow_flag;
  logic                   request_take;
  logic                   conversion_new;

  initial scope = $sformatf("%m");

  assign request_take   = ped_req & ~held & ~address_write & ~ped_ack;
  assign conversion_new = (capture_toggle ^ toggle_seen) & capture_valid;

  // load conditions delayed as the RTL delays them
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bank_loaded <= '0;
      word_read   <= 1'b0;
      lane_taken  <= '0;
    end else begin
      bank_loaded <= bank_read;
      word_read   <= address_read;
      lane_taken  <= lane_load;
    end
  end

  // shadows
  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_loaded[bank] || test_enable) shadow_bank[bank] <= bank_macro_data[bank];
    end
    if (request_take || test_enable) begin
      shadow_column <= ped_column;
      shadow_gain   <= ped_gain;
      shadow_data   <= ped_data;
    end
    if (word_read || test_enable) shadow_word <= table_macro_data;
    if (conversion_new || scan_en) begin
      shadow_high <= capture_high;
      shadow_low  <= capture_low;
      shadow_flag <= capture_flag;
    end
  end

  // reads
  always @(posedge clk_core) begin
    if (rst_n && !test_enable) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (word_select[bank]) compare("bank_read", scope, bank_data[bank], shadow_bank[bank]);
      end
      if (held || address_write)
        compare("staging", scope, {held_column, held_gain, held_data}, {shadow_column, shadow_gain, shadow_data});
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_taken[lane])
          compare("pedestal_word", scope, lane_odd[lane] ? pedestal_word[47:24] : pedestal_word[23:0],
                  lane_odd[lane] ? shadow_word[47:24] : shadow_word[23:0]);
      end
      if (table_valid)
        compare("transfer", scope, {transfer_high, transfer_low, transfer_flag}, {shadow_high, shadow_low, shadow_flag});
    end
  end

  final print_summary();

endmodule

bind roc_partition roc_gating_partition_check #(.LANES(LANES)) u_gating_check (
  .clk_core         (clk_core),
  .rst_n            (rst_n),
  .test_enable      (gate_test),
  .scan_en          (scan_en),
  .bank_read        (u_buffer.bank_read),
  .bank_macro_data  (u_buffer.read_data),
  .bank_data        (u_buffer.bank_data),
  .word_select      (u_output_stage.word_select),
  .ped_req          (ped_req),
  .held             (u_pedestal_table.held),
  .address_write    (u_pedestal_table.address_write),
  .ped_ack          (u_pedestal_table.ped_ack),
  .ped_column       (ped_column),
  .ped_gain         (ped_gain),
  .ped_data         (ped_data),
  .held_column      (u_pedestal_table.held_column),
  .held_gain        (u_pedestal_table.held_gain),
  .held_data        (u_pedestal_table.held_data),
  .address_read     (u_pedestal_table.address_read),
  .table_macro_data (u_pedestal_table.read_data),
  .pedestal_word    (u_pedestal_table.pedestal_word),
  .lane_load        (lane_load),
  .lane_odd         (lane_odd),
  .capture_toggle   (u_transfer.capture_toggle),
  .toggle_seen      (u_transfer.toggle_seen),
  .capture_valid    (u_transfer.capture_valid),
  .capture_high     (u_transfer.capture_high),
  .capture_low      (u_transfer.capture_low),
  .capture_flag     (u_transfer.capture_flag),
  .transfer_high    (u_transfer.transfer_high),
  .transfer_low     (u_transfer.transfer_low),
  .transfer_flag    (u_transfer.transfer_flag),
  .table_valid      (u_dispatch.table_valid)
);

// ===============================================================
// Buffer holding registers
// ===============================================================

// Each holding register keeps its pair and word (hold_key) in the first
// cut of release 4.0, and a full flag (hold_valid) with an asynchronous
// reset from commit 7b2a24a on. ROC_GATING_HOLD_KEY selects the first.
module roc_gating_hold_check (
  input logic             clk_core,
  input logic             rst_n,
  input logic             test_enable,
  input logic             lower_write,
  input logic [1:0]       write_slot,
  input logic [1:0]       pair_write,
  input logic [15:0]      write_even_data,
  input logic [15:0]      write_odd_data,
  input logic [3:0][15:0] hold_even,
  input logic [3:0][15:0] hold_odd,
`ifdef ROC_GATING_HOLD_KEY
  input logic [6:0]       write_key,
  input logic [3:0][6:0]  hold_key
`else
  input logic [3:0]       hold_valid
`endif
);

  import roc_gating_check_pkg::*;

  string            scope;
  logic [3:0]       hold_load;
  logic [3:0][15:0] shadow_even;
  logic [3:0][15:0] shadow_odd;
`ifdef ROC_GATING_HOLD_KEY
  logic [3:0][6:0]  shadow_key;
`else
  logic [3:0]       shadow_valid;
`endif

  initial scope = $sformatf("%m");

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign hold_load[slot] = (lower_write && write_slot == 2'(slot)) || test_enable;
  end

  always @(posedge clk_core) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (hold_load[slot]) begin
        shadow_even[slot] <= write_even_data;
        shadow_odd[slot]  <= write_odd_data;
`ifdef ROC_GATING_HOLD_KEY
        shadow_key[slot]  <= write_key;
`else
        shadow_valid[slot] <= rst_n;
`endif
      end
    end
  end

`ifndef ROC_GATING_HOLD_KEY
  always @(negedge rst_n) shadow_valid <= '0;
`endif

  // read by the odd conversion's bank write in the same slot
  always @(posedge clk_core) begin
    if (rst_n && !test_enable && pair_write != 2'd0)
`ifdef ROC_GATING_HOLD_KEY
      compare($sformatf("hold%0d", write_slot), scope,
              {hold_even[write_slot], hold_odd[write_slot], hold_key[write_slot]},
              {shadow_even[write_slot], shadow_odd[write_slot], shadow_key[write_slot]});
`else
      compare($sformatf("hold%0d", write_slot), scope,
              {hold_even[write_slot], hold_odd[write_slot], hold_valid[write_slot]},
              {shadow_even[write_slot], shadow_odd[write_slot], shadow_valid[write_slot]});
`endif
  end

endmodule

bind roc_buffer roc_gating_hold_check u_gating_check (
  .clk_core        (clk_core),
  .rst_n           (rst_n),
  .test_enable     (test_enable),
  .lower_write     (lower_write),
  .write_slot      (write_slot),
  .pair_write      (pair_write),
  .write_even_data (write_even_data),
  .write_odd_data  (write_odd_data),
  .hold_even       (hold_even),
  .hold_odd        (hold_odd),
`ifdef ROC_GATING_HOLD_KEY
  .write_key       (write_key),
  .hold_key        (hold_key)
`else
  .hold_valid      (hold_valid)
`endif
);

// ===============================================================
// Partition ratio register
// ===============================================================

// The ratio register has a gate from commit a7403c0 on, when the
// partition is built with ROC_GATING_RATIO_GATE.
`ifdef ROC_GATING_RATIO_GATE
module roc_gating_ratio_check #(
  parameter int LANES = 4
) (
  input logic             clk_core,
  input logic             rst_n,
  input logic             test_enable,
  input logic [11:0]      cfg_ratio,
  input logic [11:0]      ratio,
  input logic             ratio_known,
  input logic [LANES-1:0] lane_load
);

  import roc_gating_check_pkg::*;

  string            scope;
  logic             ratio_load;
  logic [11:0]      shadow_ratio;
  logic             shadow_known;
  logic [LANES-1:0] lane_taken;
  logic [LANES-1:0] lane_stage1;

  initial scope = $sformatf("%m");

  assign ratio_load = !ratio_known || ratio != cfg_ratio || test_enable;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_taken  <= '0;
      lane_stage1 <= '0;
    end else begin
      lane_taken  <= lane_load;
      lane_stage1 <= lane_taken;
    end
  end

  always @(negedge rst_n) shadow_known <= 1'b0;

  always @(posedge clk_core) begin
    if (ratio_load) begin
      shadow_ratio <= cfg_ratio;
      shadow_known <= rst_n;
    end
  end

  // read by stage 2 of every lane, and ratio_known by the gate's enable
  always @(posedge clk_core) begin
    if (rst_n && !test_enable) begin
      compare("ratio", scope, ratio_known, shadow_known);
      if (lane_stage1 != '0) compare("ratio", scope, ratio, shadow_ratio);
    end
  end

endmodule

bind roc_partition roc_gating_ratio_check #(.LANES(LANES)) u_gating_ratio_check (
  .clk_core    (clk_core),
  .rst_n       (rst_n),
  .test_enable (gate_test),
  .cfg_ratio   (cfg_ratio),
  .ratio       (ratio),
  .ratio_known (ratio_known),
  .lane_load   (lane_load)
);
`endif

// ===============================================================
// Lane stages
// ===============================================================

module roc_gating_lane_check (
  input logic        clk_core,
  input logic        rst_n,
  input logic        test_enable,
  input logic        sample_load,
  input logic [25:0] sample,
  input logic        input_valid,
  input logic        stage1_valid,
  input logic        stage2_valid,
  input logic        input_low_sat,
  input logic        input_high_sat,
  input logic [11:0] input_low,
  input logic [11:0] input_high,
  input logic [12:0] difference,
  input logic [11:0] stage1_difference,
  input logic        stage1_low_gain,
  input logic        stage1_saturated,
  input logic [19:0] product,
  input logic [19:0] stage2_value,
  input logic [15:0] result
);

  import roc_gating_check_pkg::*;

  string       scope;
  logic [25:0] shadow_input;
  logic [13:0] shadow_stage1;
  logic [19:0] shadow_stage2;
  logic [15:0] shadow_result;
  logic        result_valid;

  initial scope = $sformatf("%m");

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) result_valid <= 1'b0;
    else        result_valid <= stage2_valid;
  end

  always_ff @(posedge clk_core) begin
    if (sample_load || test_enable) shadow_input <= sample;
    if (input_valid || test_enable)
      shadow_stage1 <= {difference[12] ? 12'd0 : difference[11:0], input_high_sat & ~input_low_sat,
                        input_high_sat & input_low_sat};
    if (stage1_valid || test_enable)
      shadow_stage2 <= stage1_saturated ? 20'hF_FFFF : (stage1_low_gain ? product : {8'd0, stage1_difference});
    if (stage2_valid || test_enable)
      shadow_result <= (stage2_value[19:16] != 4'd0) ? 16'hFFFF : stage2_value[15:0];
  end

  always @(posedge clk_core) begin
    if (rst_n && !test_enable) begin
      if (input_valid)
        compare("lane_input", scope, {input_low_sat, input_high_sat, input_low, input_high}, shadow_input);
      if (stage1_valid)
        compare("lane_stage1", scope, {stage1_difference, stage1_low_gain, stage1_saturated}, shadow_stage1);
      if (stage2_valid) compare("lane_stage2", scope, stage2_value, shadow_stage2);
      if (result_valid) compare("lane_stage3", scope, result, shadow_result);
    end
  end

endmodule

bind roc_lane roc_gating_lane_check u_gating_check (
  .clk_core          (clk_core),
  .rst_n             (rst_n),
  .test_enable       (scan_en),
  .sample_load       (sample_load),
  .sample            (sample),
  .input_valid       (input_valid),
  .stage1_valid      (stage1_valid),
  .stage2_valid      (stage2_valid),
  .input_low_sat     (input_low_sat),
  .input_high_sat    (input_high_sat),
  .input_low         (input_low),
  .input_high        (input_high),
  .difference        (difference),
  .stage1_difference (stage1_difference),
  .stage1_low_gain   (stage1_low_gain),
  .stage1_saturated  (stage1_saturated),
  .product           (product),
  .stage2_value      (stage2_value),
  .result            (result)
);

// ===============================================================
// Output stage low half
// ===============================================================

module roc_gating_output_check (
  input logic        clk_core,
  input logic        clk_word,
  input logic        rst_n,
  input logic        test_enable,
  input logic [3:0]  word_select,
  input logic        word_odd,
  input logic [31:0] selected,
  input logic [31:0] low_half
);

  import roc_gating_check_pkg::*;

  string       scope;
  logic [31:0] shadow_low;

  initial scope = $sformatf("%m");

  always_ff @(posedge clk_core) begin
    if ((word_select != 4'd0 && !word_odd) || test_enable) shadow_low <= selected;
  end

  // the output register takes the low half with an odd word
  always @(posedge clk_word) begin
    if (rst_n && !test_enable && word_select != 4'd0 && word_odd) compare("low_half", scope, low_half, shadow_low);
  end

endmodule

bind roc_output_stage roc_gating_output_check u_gating_check (
  .clk_core    (clk_core),
  .clk_word    (clk_word),
  .rst_n       (rst_n),
  .test_enable (scan_en),
  .word_select (word_select),
  .word_odd    (word_odd),
  .selected    (selected),
  .low_half    (low_half)
);

// ===============================================================
// Core port: held request, working copy, response
// ===============================================================

module roc_gating_core_port_check (
  input logic        clk_core,
  input logic        rst_n,
  input logic        test_enable,
  input logic [2:0]  state,
  input logic        request_sync,
  input logic        busy,
  input logic        swap_pending,
  input logic        core_acknowledge,
  input logic [1:0]  held_command,
  input logic [10:0] held_address,
  input logic [11:0] held_data,
  input logic        held_stale,
  input logic [1:0]  command,
  input logic [10:0] address,
  input logic [11:0] ped_data,
  input logic        stale,
  input logic [10:0] rows_clipped,
  input logic [15:0] frames_clipped,
  input logic [11:0] held_ratio,
  input logic [3:0]  lat_clipped,
  input logic [10:0] cfg_rows,
  input logic [15:0] cfg_frames,
  input logic [11:0] cfg_ratio,
  input logic [3:0]  cfg_lat,
  input logic [15:0] read_value,
  input logic        response_error,
  input logic [15:0] response_data
);

  import roc_gating_check_pkg::*;

  localparam logic [2:0]  IDLE          = 3'd0;
  localparam logic [2:0]  EXECUTE       = 3'd1;
  localparam logic [1:0]  COMMAND_START = 2'd0;
  localparam logic [1:0]  COMMAND_PED   = 2'd3;
  localparam logic [25:0] REQUEST_RESET = {COMMAND_START, 11'd0, 12'd0, 1'b0};
  localparam logic [42:0] CONFIG_RESET  = {11'h100, 16'h0001, 12'h100, 4'h4};

  string       scope;
  logic [25:0] shadow_request;
  logic [42:0] shadow_config;
  logic [16:0] shadow_response;
  logic        request_take;
  logic        execute;
  logic        start_take;

  initial scope = $sformatf("%m");

  assign request_take = state == IDLE && request_sync;
  assign execute      = state == EXECUTE;
  assign start_take   = execute && command == COMMAND_START && !busy;

  // A reset reaches a shadow as the simulator takes it to the gated
  // register, at a falling edge of rst_n or at an edge that the gate
  // passes while rst_n is low.
  always @(negedge rst_n) begin
    shadow_request <= REQUEST_RESET;
    shadow_config  <= CONFIG_RESET;
  end

  always @(posedge clk_core) begin
    if (request_take || test_enable)
      shadow_request <= rst_n ? {held_command, held_address, held_data, held_stale} : REQUEST_RESET;
    if (start_take || test_enable)
      shadow_config <= rst_n ? {rows_clipped, frames_clipped, held_ratio, lat_clipped} : CONFIG_RESET;
  end

  // the response register has no reset
  always_ff @(posedge clk_core) begin
    if (execute || test_enable)
      shadow_response <= {(command == COMMAND_START && busy) || (command == COMMAND_PED && swap_pending), read_value};
  end

  always @(posedge clk_core) begin
    if (rst_n && !test_enable) begin
      if (state != IDLE) compare("request", scope, {command, address, ped_data, stale}, shadow_request);
      compare("config", scope, {cfg_rows, cfg_frames, cfg_ratio, cfg_lat}, shadow_config);
      if (core_acknowledge) compare("response", scope, {response_error, response_data}, shadow_response);
    end
  end

endmodule

bind roc_core_port roc_gating_core_port_check u_gating_check (
  .clk_core         (clk_core),
  .rst_n            (rst_n),
  .test_enable      (test_enable),
  .state            (state),
  .request_sync     (request_sync),
  .busy             (busy),
  .swap_pending     (swap_pending),
  .core_acknowledge (core_acknowledge),
  .held_command     (held_command),
  .held_address     (held_address),
  .held_data        (held_data),
  .held_stale       (held_stale),
  .command          (command),
  .address          (address),
  .ped_data         (ped_data),
  .stale            (stale),
  .rows_clipped     (rows_clipped),
  .frames_clipped   (frames_clipped),
  .held_ratio       (held_ratio),
  .lat_clipped      (lat_clipped),
  .cfg_rows         (cfg_rows),
  .cfg_frames       (cfg_frames),
  .cfg_ratio        (cfg_ratio),
  .cfg_lat          (cfg_lat),
  .read_value       (read_value),
  .response_error   (response_error),
  .response_data    (response_data)
);

// ===============================================================
// Framer: packet numbers and lane CRCs
// ===============================================================

module roc_gating_number_check (
  input logic        clk_word,
  input logic        rst_n,
  input logic        test_enable,
  input logic        crc_strobe,
  input logic        last_of_burst,
  input logic        last_row,
  input logic [15:0] frame_number,
  input logic [9:0]  row_number,
  input logic        end_toggle
);

  import roc_gating_check_pkg::*;

  string       scope;
  logic [26:0] shadow_number;

  initial scope = $sformatf("%m");

  always @(negedge rst_n) shadow_number <= '0;

  always @(posedge clk_word) begin
    if (crc_strobe || test_enable) begin
      if (!rst_n)             shadow_number <= '0;
      else if (last_of_burst) shadow_number <= {16'd0, 10'd0, ~end_toggle};
      else if (last_row)      shadow_number <= {frame_number + 16'd1, 10'd0, end_toggle};
      else                    shadow_number <= {frame_number, row_number + 10'd1, end_toggle};
    end
  end

  always @(posedge clk_word) begin
    if (rst_n && !test_enable) compare("number", scope, {frame_number, row_number, end_toggle}, shadow_number);
  end

endmodule

bind roc_framer_control roc_gating_number_check u_gating_check (
  .clk_word      (clk_word),
  .rst_n         (rst_n),
  .test_enable   (test_enable),
  .crc_strobe    (crc_strobe),
  .last_of_burst (last_of_burst),
  .last_row      (last_row),
  .frame_number  (frame_number),
  .row_number    (row_number),
  .end_toggle    (end_toggle)
);

module roc_gating_crc_check (
  input logic             clk_word,
  input logic             rst_n,
  input logic             test_enable,
  input logic             header_strobe,
  input logic             crc_strobe,
  input logic             row_valid,
  input logic [3:0][15:0] crc,
  input logic [3:0][15:0] next_crc
);

  import roc_gating_check_pkg::*;

  string            scope;
  logic [3:0][15:0] shadow_crc;

  initial scope = $sformatf("%m");

  always @(negedge rst_n) shadow_crc <= {4{16'hFFFF}};

  always @(posedge clk_word) begin
    if (header_strobe || row_valid || test_enable) shadow_crc <= rst_n ? next_crc : {4{16'hFFFF}};
  end

  // read by the lane register at the CRC word and by the next update
  always @(posedge clk_word) begin
    if (rst_n && !test_enable && (crc_strobe || (row_valid && !header_strobe)))
      for (int lane = 0; lane < 4; lane++)
        compare("crc", $sformatf("%s lane %0d", scope, lane), crc[lane], shadow_crc[lane]);
  end

endmodule

bind roc_framer_slice roc_gating_crc_check u_gating_check (
  .clk_word      (clk_word),
  .rst_n         (rst_n),
  .test_enable   (test_enable),
  .header_strobe (header_strobe),
  .crc_strobe    (crc_strobe),
  .row_valid     (row_valid),
  .crc           ({lane[3].u_crc.crc, lane[2].u_crc.crc, lane[1].u_crc.crc, lane[0].u_crc.crc}),
  .next_crc      ({lane[3].u_crc.next_crc, lane[2].u_crc.next_crc, lane[1].u_crc.next_crc, lane[0].u_crc.next_crc})
);

// ===============================================================
// Sequencer: row position, marker line, capture numbers
// ===============================================================

module roc_gating_sequencer_check (
  input logic             clk_col,
  input logic             rst_n,
  input logic             test_enable,
  input logic             start_toggle,
  input logic             start_seen,
  input logic             running,
  input logic [5:0]       cycle,
  input logic [9:0]       row,
  input logic [15:0]      frame,
  input logic             last_cycle,
  input logic             last_row,
  input logic             last_frame,
  input logic [14:0][3:0] marker_line,
  input logic [3:0]       insert_stage,
  input logic             conv,
  input logic             row_start,
  input logic             burst_first,
  input logic             swap,
  input logic             seq_row_first,
  input logic             seq_burst_first,
  input logic             capture_last_row,
  input logic [15:0]      capture_frame,
  input logic [9:0]       capture_row
);

  import roc_gating_check_pkg::*;

  string            scope;
  logic [32:0]      shadow_position;
  logic [14:0][3:0] shadow_line;
  logic [25:0]      shadow_capture;
  logic             begin_burst;
  logic             line_enable;

  initial scope = $sformatf("%m");

  assign begin_burst = start_toggle != start_seen;
  assign line_enable = (marker_line != '0) || conv || row_start || burst_first || swap;

  always @(negedge rst_n) begin
    shadow_position <= '0;
    shadow_line     <= '0;
    shadow_capture  <= '0;
  end

  always @(posedge clk_col) begin
    if (!rst_n) begin
      if (begin_burst || running || test_enable) shadow_position <= '0;
      if (line_enable || test_enable)            shadow_line     <= '0;
      if (seq_row_first || test_enable)          shadow_capture  <= '0;
    end else begin
      if (begin_burst || running || test_enable) begin
        if (begin_burst)      shadow_position <= {1'b1, 6'd0, 10'd0, 16'd0};
        else if (!last_cycle) shadow_position <= {running, cycle + 6'd1, row, frame};
        else if (!last_row)   shadow_position <= {running, 6'd0, row + 10'd1, frame};
        else if (!last_frame) shadow_position <= {running, 6'd0, 10'd0, frame + 16'd1};
        else                  shadow_position <= {1'b0, 6'd0, 10'd0, 16'd0};
      end
      if (line_enable || test_enable) begin
        for (int stage = 0; stage < 15; stage++) begin
          if (stage == int'(insert_stage)) shadow_line[stage] <= {conv, row_start, burst_first, swap};
          else if (stage == 0)             shadow_line[stage] <= '0;
          else                             shadow_line[stage] <= marker_line[stage-1];
        end
      end
      if (seq_row_first || test_enable) begin
        if (seq_burst_first)       shadow_capture <= '0;
        else if (capture_last_row) shadow_capture <= {capture_frame + 16'd1, 10'd0};
        else                       shadow_capture <= {capture_frame, capture_row + 10'd1};
      end
    end
  end

  always @(posedge clk_col) begin
    if (rst_n && !test_enable) begin
      compare("position", scope, {running, cycle, row, frame}, shadow_position);
      compare("line", scope, marker_line, shadow_line);
      compare("capture", scope, {capture_frame, capture_row}, shadow_capture);
    end
  end

endmodule

bind roc_sequencer roc_gating_sequencer_check u_gating_check (
  .clk_col          (clk_col),
  .rst_n            (rst_n),
  .test_enable      (test_enable),
  .start_toggle     (start_toggle),
  .start_seen       (start_seen),
  .running          (running),
  .cycle            (cycle),
  .row              (row),
  .frame            (frame),
  .last_cycle       (last_cycle),
  .last_row         (last_row),
  .last_frame       (last_frame),
  .marker_line      (marker_line),
  .insert_stage     (insert_stage),
  .conv             (conv),
  .row_start        (row_start),
  .burst_first      (burst_first),
  .swap             (swap),
  .seq_row_first    (seq_row_first),
  .seq_burst_first  (seq_burst_first),
  .capture_last_row (capture_last_row),
  .capture_frame    (capture_frame),
  .capture_row      (capture_row)
);

// ===============================================================
// Hub gates: partition quiescent while its clocks are stopped
// ===============================================================

// At every edge of an ungated hub clock at which the partition's gate
// is closed, nothing may reach or remain in the partition. Every
// stretch of open edges is printed, for the idle window's check.
module roc_gating_quiet_check (
  input logic        clk_core,
  input logic        clk_word,
  input logic        clk_col,
  input logic        rst_n,
  input logic        core_enable,
  input logic        word_enable,
  input logic        col_enable,
  input logic        test_enable,

  // inputs that the partition acts on
  input logic        seq_valid,
  input logic        seq_row_first,
  input logic        seq_burst_first,
  input logic        seq_swap,
  input logic        ped_req,
  input logic        row_start,

  // work in flight
  input logic        ped_ack,
  input logic        held,
  input logic        address_read,
  input logic        address_write,
  input logic        word_read,
  input logic        capture_valid,
  input logic        conversion_new,
  input logic        table_valid,
  input logic        dispatch_valid,
  input logic        merge_input_valid,
  input logic        merge_stage1_valid,
  input logic        merge_stage2_valid,
  input logic        row_written,
  input logic        lower_write,
  input logic [1:0]  pair_write,
  input logic [3:0]  bank_read,
  input logic [3:0]  bank_loaded,
  input logic [3:0]  latch_select,
  input logic [3:0]  word_select,
  input logic        row_valid,
  input logic        read_request,
  input logic [3:0]  pending
);

  import roc_gating_check_pkg::*;

  localparam int TERMS = 28;

  string            scope;
  string            names[TERMS];
  logic [TERMS-1:0] terms;

  initial begin
    scope = $sformatf("%m");
    names = '{"seq_valid", "seq_row_first", "seq_burst_first", "seq_swap", "ped_req", "row_start", "ped_ack", "held",
              "address_read", "address_write", "word_read", "capture_valid", "conversion_new", "table_valid",
              "dispatch_valid", "merge input_valid", "merge stage1_valid", "merge stage2_valid", "row_written",
              "lower_write", "pair_write", "bank_read", "bank_loaded", "latch_select", "word_select", "row_valid",
              "read_request", "pending"};
  end

  assign terms = {pending != 4'd0, read_request, row_valid, word_select != 4'd0, latch_select != 4'd0,
                  bank_loaded != 4'd0, bank_read != 4'd0, pair_write != 2'd0, lower_write, row_written,
                  merge_stage2_valid, merge_stage1_valid, merge_input_valid, dispatch_valid, table_valid,
                  conversion_new, capture_valid, word_read, address_write, address_read, held, ped_ack, row_start,
                  ped_req, seq_swap, seq_burst_first, seq_row_first, seq_valid};

  function automatic string busy_terms();
    string text;
    text = "";
    for (int term = 0; term < TERMS; term++)
      if (terms[term] !== 1'b0) text = {text, (text == "") ? "" : ", ", names[term]};
    return text;
  endfunction

  // stretches of open edges, one set for each gate
  realtime open_first[3];
  realtime open_last[3];
  longint  open_edges[3];
  string   gate_names[3] = '{"u_core_gate", "u_word_gate", "u_col_gate"};
  string   groups[3]     = '{"hub_core", "hub_word", "hub_col"};

  initial
    for (int gate = 0; gate < 3; gate++) open_edges[gate] = 0;

  function automatic void edge_seen(int gate, bit open);
    if (open) begin
      if (open_edges[gate] == 0) open_first[gate] = $realtime;
      open_last[gate] = $realtime;
      open_edges[gate]++;
    end else begin
      close_stretch(gate);
      if (rst_n) begin
        count_read(groups[gate]);
        if (terms !== '0) group_error(groups[gate], scope, $sformatf("closed with %s", busy_terms()));
      end
    end
  endfunction

  function automatic void close_stretch(int gate);
    if (open_edges[gate] == 0) return;
    $display("GATING OPEN %s %s %0.3f %0.3f %0d", scope, gate_names[gate], open_first[gate], open_last[gate],
             open_edges[gate]);
    open_edges[gate] = 0;
  endfunction

  always @(posedge clk_core) edge_seen(0, core_enable || test_enable);
  always @(posedge clk_word) edge_seen(1, word_enable || test_enable);
  always @(posedge clk_col)  edge_seen(2, col_enable || test_enable);

  // open while the partition is held in reset, from the reset's second
  // clk_core edge on (the dividers stop, so only clk_core has edges)
  int reset_edges = 0;

  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_edges = 0;
    end else begin
      reset_edges++;
      count_read("hub_reset");
      if (reset_edges >= 2 && !(core_enable || test_enable))
        group_error("hub_reset", scope, "u_core_gate closed while the partition is held in reset");
    end
  end

  final begin
    for (int gate = 0; gate < 3; gate++) close_stretch(gate);
    print_summary();
  end

endmodule

`define ROC_GATING_QUIET(Q) \
bind roc_top roc_gating_quiet_check u_gating_quiet``Q ( \
  .clk_core           (clk_core), \
  .clk_word           (hub_clk_word[Q]), \
  .clk_col            (hub_clk_col[Q]), \
  .rst_n              (hub_reset_n[Q]), \
  .core_enable        (u_hub``Q.g_partition.u_core_gate.enable), \
  .word_enable        (u_hub``Q.g_partition.u_word_gate.enable), \
  .col_enable         (u_hub``Q.g_partition.u_col_gate.enable), \
  .test_enable        (u_hub``Q.g_partition.u_core_gate.test_enable), \
  .seq_valid          (u_partition``Q.seq_valid), \
  .seq_row_first      (u_partition``Q.seq_row_first), \
  .seq_burst_first    (u_partition``Q.seq_burst_first), \
  .seq_swap           (u_partition``Q.seq_swap), \
  .ped_req            (u_partition``Q.ped_req), \
  .row_start          (u_partition``Q.row_start), \
  .ped_ack            (u_partition``Q.u_pedestal_table.ped_ack), \
  .held               (u_partition``Q.u_pedestal_table.held), \
  .address_read       (u_partition``Q.u_pedestal_table.address_read), \
  .address_write      (u_partition``Q.u_pedestal_table.address_write), \
  .word_read          (u_partition``Q.u_pedestal_table.word_read), \
  .capture_valid      (u_partition``Q.u_capture.capture_valid), \
  .conversion_new     (u_partition``Q.u_transfer.conversion_new), \
  .table_valid        (u_partition``Q.u_dispatch.table_valid), \
  .dispatch_valid     (u_partition``Q.u_dispatch.dispatch_valid), \
  .merge_input_valid  (u_partition``Q.u_write_merge.input_valid), \
  .merge_stage1_valid (u_partition``Q.u_write_merge.stage1_valid), \
  .merge_stage2_valid (u_partition``Q.u_write_merge.stage2_valid), \
  .row_written        (u_partition``Q.u_write_merge.row_written), \
  .lower_write        (u_partition``Q.u_buffer.lower_write), \
  .pair_write         (u_partition``Q.u_buffer.pair_write), \
  .bank_read          (u_partition``Q.u_buffer.bank_read), \
  .bank_loaded        (u_partition``Q.u_buffer.bank_loaded), \
  .latch_select       (u_partition``Q.u_output_stage.latch_select), \
  .word_select        (u_partition``Q.u_output_stage.word_select), \
  .row_valid          (u_partition``Q.row_valid), \
  .read_request       (u_partition``Q.u_read_control.read_request), \
  .pending            (u_partition``Q.u_read_control.pending) \
);

`ROC_GATING_QUIET(0)
`ROC_GATING_QUIET(1)
`ROC_GATING_QUIET(2)
`ROC_GATING_QUIET(3)

`undef ROC_GATING_QUIET
