// ---------------------------------------------------------------
// roc_model_pkg.sv : bit-exact reference model of Bidasoa-ROC
// ---------------------------------------------------------------
package roc_model_pkg;

  // ===============================================================
  // Ring frames
  // ===============================================================

  localparam logic [2:0] KIND_EMPTY    = 3'd0;
  localparam logic [2:0] KIND_WRITE    = 3'd1;
  localparam logic [2:0] KIND_READ     = 3'd2;
  localparam logic [2:0] KIND_ACK      = 3'd3;
  localparam logic [2:0] KIND_ERROR    = 3'd4;
  localparam logic [2:0] KIND_NOT_EXEC = 3'd5;

  typedef struct packed {
    logic        start;
    logic [2:0]  kind;
    logic        lap;
    logic [3:0]  dest;
    logic [3:0]  src;
    logic [2:0]  tag;
    logic [15:0] addr;
    logic [15:0] data;
  } ring_frame_t;

  localparam int RING_SLOT_CYCLES = 64;
  localparam int RING_FRAME_BITS  = 48;

  function automatic ring_frame_t make_frame(logic [2:0] kind, logic lap, logic [3:0] dest,
                                             logic [3:0] src, logic [2:0] tag,
                                             logic [15:0] addr, logic [15:0] data);
    ring_frame_t frame;
    frame.start = 1'b1;
    frame.kind  = kind;
    frame.lap   = lap;
    frame.dest  = dest;
    frame.src   = src;
    frame.tag   = tag;
    frame.addr  = addr;
    frame.data  = data;
    return frame;
  endfunction

  function automatic ring_frame_t empty_frame();
    return make_frame(KIND_EMPTY, 1'b0, 4'd0, 4'd0, 3'd0, 16'd0, 16'd0);
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      KIND_EMPTY:    return "EMPTY";
      KIND_WRITE:    return "WRITE";
      KIND_READ:     return "READ";
      KIND_ACK:      return "ACK";
      KIND_ERROR:    return "ERROR";
      KIND_NOT_EXEC: return "NOT_EXEC";
      default:       return $sformatf("TYPE%0d", kind);
    endcase
  endfunction

  function automatic string frame_text(ring_frame_t frame);
    return $sformatf("%s lap=%0d dest=%0d src=%0d tag=%0d addr=%04h data=%04h",
                     kind_name(frame.kind), frame.lap, frame.dest, frame.src,
                     frame.tag, frame.addr, frame.data);
  endfunction

  // ===============================================================
  // Register map
  // ===============================================================

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_ROWS    = 16'h0001;
  localparam logic [15:0] ADDR_FRAMES  = 16'h0002;
  localparam logic [15:0] ADDR_RATIO   = 16'h0003;
  localparam logic [15:0] ADDR_LAT     = 16'h0004;
  localparam logic [15:0] ADDR_LOST    = 16'h0008;
  localparam logic [15:0] ADDR_START   = 16'h0010;
  localparam logic [15:0] ADDR_SWAP    = 16'h0011;
  localparam logic [15:0] ADDR_STATUS  = 16'h0020;
  localparam logic [15:0] ADDR_FRAME   = 16'h0021;
  localparam logic [15:0] ADDR_ROW     = 16'h0022;
  localparam logic [15:0] ADDR_WROWS   = 16'h0031;
  localparam logic [15:0] ADDR_WFRAMES = 16'h0032;
  localparam logic [15:0] ADDR_WRATIO  = 16'h0033;
  localparam logic [15:0] ADDR_WLAT    = 16'h0034;
  localparam logic [15:0] ADDR_PED     = 16'h1000;

  localparam logic [15:0] ID_VALUE       = 16'hB0C1;
  localparam logic [15:0] RESET_ROWS     = 16'h0100;
  localparam logic [15:0] RESET_FRAMES   = 16'h0001;
  localparam logic [15:0] RESET_RATIO    = 16'h0100;
  localparam logic [15:0] RESET_LAT      = 16'h0004;

  localparam int STATUS_BUSY   = 0;
  localparam int STATUS_SWAP   = 1;
  localparam int STATUS_HALF   = 2;
  localparam int STATUS_STALE  = 3;

  function automatic logic [15:0] pedestal_address(int quarter, int column, int gain);
    return ADDR_PED + 16'(512 * quarter + 2 * column + gain);
  endfunction

  // working copy clipping at START
  function automatic int clip_rows(logic [15:0] value);
    int rows;
    rows = int'(value[10:0]);
    if (rows == 0) rows = 1;
    if (rows > 1024) rows = 1024;
    return rows;
  endfunction

  function automatic int clip_frames(logic [15:0] value);
    return (value == 16'd0) ? 1 : int'(value);
  endfunction

  function automatic int clip_lat(logic [15:0] value);
    int lat;
    lat = int'(value[3:0]);
    return (lat < 2) ? 2 : lat;
  endfunction

  function automatic logic [11:0] clip_ratio(logic [15:0] value);
    return value[11:0];
  endfunction

  // ===============================================================
  // Pixel arithmetic
  // ===============================================================

  function automatic logic [15:0] pixel_value(logic [11:0] high, logic [11:0] low,
                                              logic high_sat, logic low_sat,
                                              logic [11:0] ped_high, logic [11:0] ped_low,
                                              logic [11:0] ratio);
    int difference;
    longint product;
    if (!high_sat) begin
      difference = int'(high) - int'(ped_high);
      return (difference < 0) ? 16'd0 : 16'(difference);
    end
    if (low_sat) return 16'hFFFF;
    difference = int'(low) - int'(ped_low);
    if (difference < 0) difference = 0;
    product = (longint'(difference) * longint'(ratio)) >> 4;
    return (product > 65535) ? 16'hFFFF : 16'(product);
  endfunction

  // ===============================================================
  // Packets
  // ===============================================================

  localparam int PACKET_WORDS = 66;

  // lane words outside a packet
  localparam logic [15:0] IDLE_WORD  = 16'hAAAA;
  localparam logic [15:0] RESET_WORD = 16'h0000;

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [15:0] word);
    logic feedback;
    for (int b = 15; b >= 0; b--) begin
      feedback = crc[15] ^ word[b];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] header_word(int index, int lane, int frame, int row,
                                              bit last_of_burst, bit first_of_frame);
    case (index)
      0:       return 16'(frame);
      1:       return 16'(row);
      2:       return {4'hA, 4'(lane), 6'b0, last_of_burst, first_of_frame};
      default: return 16'h5AC3;
    endcase
  endfunction

  // column of the quarter carried by lane i in packet word n (1 to 64)
  function automatic int lane_column(int lane_in_quarter, int word);
    return 4 * (word - 1) + lane_in_quarter;
  endfunction

  // ===============================================================
  // Pedestal table and corner-turn buffer mapping
  // ===============================================================

  function automatic int table_word(int half, int column);
    return 128 * half + 32 * ((column / 32) / 2) + (column % 32);
  endfunction

  function automatic int table_low_bit(int column, int gain);
    return (((column / 32) % 2) == 0) ? 12 * gain : 24 + 12 * gain;
  endfunction

  function automatic int buffer_bank(int rows_written, int column);
    return 2 * (rows_written % 2) + ((column / 32) % 2);
  endfunction

  function automatic int buffer_address(int rows_written, int column);
    int slot;
    slot = (rows_written / 2) % 4;
    return 64 * slot + 16 * ((column / 32) / 2) + (column % 32) / 2;
  endfunction

  // ===============================================================
  // Test data
  // ===============================================================

  // 32-bit integer mix, used to give every sample its own value
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] sample_hash(int seed, int frame, int row, int column);
    logic [31:0] value;
    value = mix32(32'(seed) ^ 32'h9E3779B9);
    value = mix32(value ^ 32'(frame));
    value = mix32(value ^ 32'(row));
    value = mix32(value ^ 32'(column));
    return value;
  endfunction

  typedef struct packed {
    logic [11:0] high;
    logic [11:0] low;
    logic        high_sat;
    logic        low_sat;
  } adc_sample_t;

  // Columns whose pedestals are known get samples that use the whole
  // arithmetic. The others get samples whose value does not depend on
  // the pedestal (0 or 65535), so they still show the order of the data.
  function automatic adc_sample_t make_sample(logic [31:0] hash, logic [31:0] hash2, bit pedestal_known);
    adc_sample_t sample;
    int choice;
    sample.high     = hash[11:0];
    sample.low      = hash[23:12];
    sample.high_sat = 1'b0;
    sample.low_sat  = hash[24];
    choice = int'(hash[31:28]);
    if (pedestal_known) begin
      if (choice < 8) begin
        sample.high_sat = 1'b0;
      end else if (choice < 13) begin
        sample.high_sat = 1'b1;
        sample.low_sat  = 1'b0;
        if (hash2[3:0] == 4'd0) sample.low = 12'hFFF;
      end else begin
        sample.high_sat = 1'b1;
        sample.low_sat  = 1'b1;
      end
      if (hash2[7:4] == 4'd0) sample.high = 12'hFFF;
      if (hash2[11:8] == 4'd0) sample.high = 12'h000;
    end else begin
      if (choice < 6) begin
        sample.high     = 12'h000;
        sample.high_sat = 1'b0;
      end else if (choice < 11) begin
        sample.high_sat = 1'b1;
        sample.low_sat  = 1'b1;
      end else begin
        sample.high_sat = 1'b1;
        sample.low_sat  = 1'b0;
        sample.low      = 12'h000;
      end
    end
    return sample;
  endfunction

  // ===============================================================
  // Model self-check
  // ===============================================================

  // returns the number of failures; bad_expectation flips one expected value
  function automatic int self_check(bit bad_expectation);
    int failures;
    logic [15:0] crc;
    logic [15:0] expected;
    failures = 0;

    crc = crc16_word(16'hFFFF, 16'h0000);
    expected = bad_expectation ? 16'h1D0E : 16'h1D0F;
    if (crc !== expected) begin
      $display("BENCH ERROR: model CRC of 0x0000 is %04h, expected %04h", crc, expected);
      failures++;
    end

    if (pixel_value(12'd100, 12'd0, 1'b0, 1'b1, 12'd40, 12'd0, 12'h100) != 16'd60) failures++;
    if (pixel_value(12'd10, 12'd0, 1'b0, 1'b0, 12'd40, 12'd0, 12'h100) != 16'd0) failures++;
    if (pixel_value(12'd0, 12'd200, 1'b1, 1'b0, 12'd0, 12'd100, 12'h018) != 16'd150) failures++;
    if (pixel_value(12'd0, 12'd50, 1'b1, 1'b0, 12'd0, 12'd100, 12'h018) != 16'd0) failures++;
    if (pixel_value(12'd0, 12'hFFF, 1'b1, 1'b0, 12'd0, 12'd0, 12'hFFF) != 16'hFFFF) failures++;
    if (pixel_value(12'd0, 12'd0, 1'b1, 1'b1, 12'd0, 12'd0, 12'd0) != 16'hFFFF) failures++;
    if (pixel_value(12'd0, 12'd17, 1'b1, 1'b0, 12'd0, 12'd0, 12'h001) != 16'd1) failures++;
    if (header_word(2, 13, 0, 0, 1'b1, 1'b0) != 16'hAD02) failures++;
    if (table_word(1, 32 * 3 + 5) != 128 + 32 + 5) failures++;
    if (table_low_bit(32 * 3 + 5, 1) != 36) failures++;
    if (buffer_address(5, 32 * 6 + 31) != 64 * 2 + 16 * 3 + 15) failures++;
    if (clip_rows(16'd0) != 1 || clip_rows(16'd1500) != 1024 || clip_lat(16'd1) != 2) failures++;
    return failures;
  endfunction

endpackage
