// ---------------------------------------------------------------
// roc_partition_bench.svh : partition bench body, shared by two benches
// ---------------------------------------------------------------

  // ===============================================================
  // Partition ports
  // ===============================================================

  logic        clk_core = 1'b0;
  logic        clk_word = 1'b0;
  logic        clk_col  = 1'b0;
  logic        rst_n    = 1'b1;
  logic [95:0] adc_high = '0;
  logic [95:0] adc_low  = '0;
  logic [15:0] adc_flag = '0;
  logic        seq_valid       = 1'b0;
  logic        seq_row_first   = 1'b0;
  logic        seq_burst_first = 1'b0;
  logic        seq_swap        = 1'b0;
  wire         row_ready;
  logic        row_start = 1'b0;
  wire         row_valid;
  wire  [63:0] row_data;
  logic        ped_req    = 1'b0;
  logic [7:0]  ped_column = '0;
  logic        ped_gain   = 1'b0;
  logic [11:0] ped_data   = '0;
  wire         ped_ack;
  wire         ped_half;
  logic [11:0] cfg_ratio  = 12'h100;
  wire  [3:0]  scan_out;

  // ===============================================================
  // Clocks as a clock hub makes them
  // ===============================================================

  real period = 7.1429;
  bit  dividers_run = 1'b0;
  longint core_edge = 0;

  // In the top's workload run this partition idles with its clocks
  // running, reset and released as a hub does it. Sign-off's power
  // check reads the clock period from the copy of the block that
  // reports last, and this copy reports after the top's four.
  bit  idling = 1'b0;

  // the three clocks change in one step, as at the partition pins
  initial begin
    logic word_next;
    logic col_next;
    void'($value$plusargs("period_ns=%f", period));
    wait (selected || idling);
    forever begin
      #(period / 2.0);
      if (!clk_core) begin
        core_edge++;
        word_next = dividers_run ? ~clk_word : 1'b0;
        col_next  = dividers_run ? (clk_word ? clk_col : ~clk_col) : 1'b0;
        clk_core  = 1'b1;
        clk_word  = word_next;
        clk_col   = col_next;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  // ===============================================================
  // Model
  // ===============================================================

  string       test_name = "workload";
  bit          selected  = 1'b0;
  bit          done      = 1'b0;
  int          errors = 0;
  logic [11:0] pedestal[2][256][2];
  int          active_half = 0;
  int          reset_count = 0;

  typedef struct {
    adc_sample_t samples[256];
    logic [11:0] ratio;
    int          half;
    longint      capture_edge;
    bit          on_time;
    bit          fixed[256];
    logic [15:0] fixed_value[256];
  } row_t;

  row_t        rows_waiting[$];
  int          rows_expected = 0;
  int          rows_checked  = 0;
  logic [15:0] slot_zero_word[8];

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR: t=%0.3f ns %s", $realtime, text);
  endfunction

  function automatic logic [15:0] expected_pixel(row_t record, int column);
    adc_sample_t sample;
    if (record.fixed[column]) return record.fixed_value[column];
    sample = record.samples[column];
    return pixel_value(sample.high, sample.low, sample.high_sat, sample.low_sat,
                       pedestal[record.half][column][0], pedestal[record.half][column][1],
                       record.ratio);
  endfunction

  // ===============================================================
  // Sequencer: rows of 32 conversions and a two-cycle pause
  // ===============================================================

  bit stream_busy   = 1'b0;
  int stream_row    = -1;
  int stream_column = -1;
  int rows_written  = 0;

  task automatic run_rows(int count, bit swap_first, logic [11:0] ratio, int seed);
    row_t        record;
    logic [31:0] hash;
    int          resets_before;

    // a burst starts only once the previous one has left
    while (rows_waiting.size() != 0 || word_index >= 0) @(posedge clk_word);
    repeat (8) @(posedge clk_col);
    cfg_ratio   = ratio;
    stream_busy = 1'b1;
    for (int r = 0; r < count; r++) begin
      if (swap_first && r == 0) active_half = 1 - active_half;
      record.ratio   = ratio;
      record.half    = active_half;
      record.on_time = !framer_hold;
      for (int c = 0; c < 256; c++) record.fixed[c] = 1'b0;
      resets_before = reset_count;
      for (int k = 0; k < 34; k++) begin
        @(posedge clk_col);
        stream_row    = r;
        stream_column = k;
        if (k == 1) record.capture_edge = core_edge;
        #1;
        if (k < 32) begin
          seq_valid       = 1'b1;
          seq_row_first   = (k == 0);
          seq_burst_first = (k == 0 && r == 0);
          seq_swap        = (k == 0 && r == 0 && swap_first);
          for (int g = 0; g < 8; g++) begin
            adc_sample_t sample;
            hash   = sample_hash(seed, 0, r, 32 * g + k);
            sample = make_sample(hash, mix32(hash ^ 32'h5A5A0F0F), 1'b1);
            record.samples[32 * g + k] = sample;
            adc_high[12 * g +: 12] = sample.high;
            adc_low[12 * g +: 12]  = sample.low;
            adc_flag[2 * g]        = sample.high_sat;
            adc_flag[2 * g + 1]    = sample.low_sat;
          end
        end else begin
          seq_valid       = 1'b0;
          seq_row_first   = 1'b0;
          seq_burst_first = 1'b0;
          seq_swap        = 1'b0;
          adc_high        = {3{32'($urandom)}};
          adc_flag        = 16'($urandom);
        end
        if (k == 33) push_row(record, r, reset_count != resets_before);
      end
    end
    @(posedge clk_col);
    #1;
    seq_valid   = 1'b0;
    stream_busy = 1'b0;
  endtask

  // A core reset between the captures of conversions 0 and 1 leaves a
  // row that the partition counts from conversion 1 into slot 0 of
  // pair A. Its conversion 0 words are never written, so they read what
  // the slot held before the reset.
  function automatic void push_row(row_t record, int r, bit reset_inside);
    if (reset_inside) begin
      record.half    = active_half;
      record.on_time = 1'b0;
      for (int g = 0; g < 8; g++) begin
        record.fixed[32 * g]       = 1'b1;
        record.fixed_value[32 * g] = slot_zero_word[g];
      end
      rows_written = 0;
    end else begin
      rows_written = (r == 0) ? 0 : rows_written + 1;
      if (rows_written % 8 == 0) begin
        for (int g = 0; g < 8; g++) slot_zero_word[g] = expected_pixel(record, 32 * g);
      end
    end
    rows_waiting.push_back(record);
    rows_expected++;
  endfunction

  // ===============================================================
  // Framer control and row check
  // ===============================================================

  int          words_left  = 0;
  int          word_index  = -1;
  longint      launch_edge;
  row_t        reading;
  bit          framer_hold = 1'b0;
  bit          tail_known  = 1'b0;
  logic [31:0] tail_low;

  // a register on clk_word: row_ready seen at one edge launches
  // row_start at the next
  bit launch_next = 1'b0;

  always @(posedge clk_word) begin
    #1;
    if (!rst_n) begin
      row_start   = 1'b0;
      launch_next = 1'b0;
    end else begin
      row_start = 1'b0;
      if (launch_next) begin
        row_start   = 1'b1;
        launch_next = 1'b0;
        words_left  = 64;
        launch_edge = core_edge;
      end else if (words_left > 0) begin
        words_left--;
      end
      if (row_ready === 1'b1 && words_left == 0 && !row_start && !framer_hold) launch_next = 1'b1;
    end
  end

  // row_valid words must sit at W+6+2n
  always @(posedge clk_word) begin
    longint edge_now;
    edge_now = core_edge;
    #1;
    if (rst_n && row_valid === 1'b1) begin
      if (word_index < 0) begin
        if (rows_waiting.size() == 0) begin
          fail("row_valid with no row written");
        end else begin
          reading = rows_waiting.pop_front();
          word_index = 0;
          tail_known = 1'b0;
          if (edge_now - launch_edge != 6)
            fail($sformatf("first word %0d clk_core edges after row_start, expected 6", edge_now - launch_edge));
          if (reading.on_time && launch_edge - reading.capture_edge != 138)
            fail($sformatf("row_start %0d clk_core edges after the capture of conversion 0, expected 138",
                           launch_edge - reading.capture_edge));
        end
      end
      if (word_index >= 0) begin
        for (int i = 0; i < 4; i++) begin
          int          column;
          logic [15:0] expected;
          column   = 4 * word_index + i;
          expected = expected_pixel(reading, column);
          if (row_data[16 * i +: 16] !== expected)
            fail($sformatf("word %0d column %0d: expected %04h actual %04h", word_index, column,
                           expected, row_data[16 * i +: 16]));
        end
        word_index++;
        if (word_index == 64) begin
          word_index = -1;
          rows_checked++;
          tail_known = 1'b1;
          tail_low   = row_data[31:0];
        end
      end
    end else if (rst_n && word_index >= 0) begin
      fail($sformatf("row_valid low at word %0d", word_index));
      word_index = -1;
    end else if (rst_n && tail_known && row_data !== {32'd0, tail_low}) begin
      // Between rows the output register keeps the low half of the
      // row's last even word, and no bank drives the high half.
      fail($sformatf("row_data %016h between rows, expected %016h", row_data, {32'd0, tail_low}));
      tail_known = 1'b0;
    end
  end

  // ===============================================================
  // Outputs during rst_n
  // ===============================================================

  always @(negedge rst_n) begin
    #0.2;
    check_quiet("at the fall of rst_n");
  end

  always @(posedge clk_core) begin
    #0.2;
    if (!rst_n) check_quiet("during rst_n");
  end

  // idle outputs with the clocks running
  always @(posedge clk_word) begin
    #0.2;
    if (idling && rst_n && (ped_ack !== 1'b0 || ped_half !== 1'b0 || row_ready !== 1'b0 || row_valid !== 1'b0))
      fail($sformatf("idle partition: ped_ack %b ped_half %b row_ready %b row_valid %b", ped_ack, ped_half,
                     row_ready, row_valid));
  end

  function automatic void check_quiet(string when);
    if (rst_n) return;
    if (ped_ack !== 1'b0 || ped_half !== 1'b0 || row_ready !== 1'b0 || row_valid !== 1'b0)
      fail($sformatf("%s: ped_ack %b ped_half %b row_ready %b row_valid %b", when, ped_ack,
                     ped_half, row_ready, row_valid));
  endfunction

  // ===============================================================
  // Resets
  // ===============================================================

  // The hub clears its dividers with the partition's reset, so clk_word
  // and clk_col stop low, and rise together again after the release.
  task automatic core_reset(int cycles);
    rst_n        = 1'b0;
    dividers_run = 1'b0;
    reset_count++;
    row_start   = 1'b0;
    launch_next = 1'b0;
    words_left  = 0;
    if (word_index >= 0) rows_expected--;
    word_index  = -1;
    tail_known  = 1'b0;
    rows_expected -= rows_waiting.size();
    rows_waiting.delete();
    active_half = 0;
    repeat (cycles) @(posedge clk_core);
    #0.1;
    rst_n        = 1'b1;
    dividers_run = 1'b1;
  endtask

  // ===============================================================
  // Pedestal writes
  // ===============================================================

  // The partition copies the request in the cycle it first sees
  // ped_req, so the other inputs are scrambled from the next cycle on.
  task automatic write_pedestal(int column, int gain, logic [11:0] value);
    int wait_cycles;
    @(posedge clk_core);
    #1;
    if (ped_ack !== 1'b0) fail("ped_ack high before a request");
    ped_req    = 1'b1;
    ped_column = 8'(column);
    ped_gain   = 1'(gain);
    ped_data   = value;
    @(posedge clk_core);
    #1;
    ped_column = 8'(column) ^ 8'($urandom_range(1, 255));
    ped_gain   = ~1'(gain);
    ped_data   = ~value;
    wait_cycles = 1;
    while (ped_ack !== 1'b1 && wait_cycles < 400) begin
      @(posedge clk_core);
      #1;
      wait_cycles++;
    end
    if (ped_ack !== 1'b1) fail("ped_ack missing");
    ped_req    = 1'b0;
    ped_column = 8'($urandom);
    ped_gain   = 1'($urandom);
    ped_data   = 12'($urandom);
    do begin
      @(posedge clk_core);
      #1;
    end while (ped_ack !== 1'b0);
    pedestal[1 - active_half][column][gain] = value;
  endtask

  task automatic load_half();
    for (int c = 0; c < 256; c++) begin
      for (int gain = 0; gain < 2; gain++) write_pedestal(c, gain, 12'($urandom_range(0, 700)));
    end
  endtask

  // rst_n while ped_ack is high and ped_req still held
  task automatic reset_in_handshake(int column, int gain, logic [11:0] value);
    int wait_cycles;
    @(posedge clk_core);
    #1;
    ped_req    = 1'b1;
    ped_column = 8'(column);
    ped_gain   = 1'(gain);
    ped_data   = value;
    wait_cycles = 0;
    while (ped_ack !== 1'b1 && wait_cycles < 400) begin
      @(posedge clk_core);
      #1;
      wait_cycles++;
    end
    if (ped_ack !== 1'b1) fail("ped_ack missing before the reset");
    pedestal[1 - active_half][column][gain] = value;
    fork
      core_reset(12);
      begin
        repeat (5) @(posedge clk_core);
        #1;
        ped_req = 1'b0;
      end
    join
    repeat (2) @(posedge clk_core);
    #1;
    if (ped_ack !== 1'b0) fail("ped_ack high after the reset");
  endtask

  // ===============================================================
  // Tests
  // ===============================================================

  task automatic start_up();
    #1;
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    dividers_run = 1'b1;
    repeat (10) @(posedge clk_core);
  endtask

  task automatic wait_drained();
    int limit;
    limit = 0;
    while ((rows_waiting.size() != 0 || word_index >= 0) && limit < 40000) begin
      @(posedge clk_core);
      limit++;
    end
    if (rows_waiting.size() != 0) begin
      fail($sformatf("%0d rows still waiting, row_ready %b", rows_waiting.size(), row_ready));
      $display("BENCH FAIL");
      $finish;
    end
    repeat (20) @(posedge clk_core);
  endtask

  task automatic test_workload();
    load_half();
    run_rows(5, 1'b1, 12'h180, 11);
    fork
      run_rows(6, 1'b0, 12'h0FF, 12);
      load_half();
    join
    run_rows(4, 1'b1, 12'h7A3, 13);
  endtask

  // rows pile up behind a stalled framer, up to all eight slots
  task automatic hold_rows(int count, logic [11:0] ratio, int seed);
    wait_drained();
    framer_hold = 1'b1;
    run_rows(count, 1'b0, ratio, seed);
    repeat (300) @(posedge clk_core);
    if (row_ready !== 1'b1) fail($sformatf("row_ready low with %0d rows written", count));
    if (rows_checked != rows_expected - count)
      fail($sformatf("%0d rows read while the framer was stalled", rows_expected - count - rows_checked));
    framer_hold = 1'b0;
    wait_drained();
  endtask

  task automatic test_stall();
    load_half();
    run_rows(1, 1'b1, 12'h100, 21);
    hold_rows(5, 12'h0C3, 22);
    hold_rows(8, 12'h2F0, 23);
    hold_rows(4, 12'h011, 24);
    run_rows(3, 1'b0, 12'h155, 25);
  endtask

  task automatic test_reset();
    load_half();
    run_rows(2, 1'b1, 12'h140, 31);
    load_half();

    // shadow write acknowledged, then rst_n with ped_req still high
    wait_drained();
    reset_in_handshake(37, 1, 12'h2A5);
    run_rows(3, 1'b0, 12'h0E0, 32);

    // rst_n while a row is read and the next one is dispatched
    wait_drained();
    fork
      run_rows(4, 1'b0, 12'h3C1, 33);
      begin
        wait (stream_busy && stream_row == 1 && stream_column == 1);
        repeat (3) @(posedge clk_core);
        #0.5;
        core_reset(16);
      end
    join
    wait_drained();

    // recovery on the other half
    load_half();
    run_rows(3, 1'b1, 12'h0A7, 34);
  endtask

  // Inside the top-level bench this body runs only for the tests named
  // partition_*, and the top-level bench gives the verdict.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (EMBEDDED) begin
      if (test_name == "workload")
        idling = 1'b1;
      if (test_name.len() > 10 && test_name.substr(0, 9) == "partition_")
        test_name = test_name.substr(10, test_name.len() - 1);
      else
        test_name = "";
    end
    if (idling) start_up();
    if (test_name != "") begin
      selected = 1'b1;
      start_up();
      case (test_name)
        "workload": test_workload();
        "stall":    test_stall();
        "reset":    test_reset();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
      wait_drained();
      repeat (400) @(posedge clk_core);
      if (ped_half !== 1'(active_half)) fail($sformatf("ped_half %b, expected %0d", ped_half, active_half));
      if (rows_waiting.size() != 0) fail($sformatf("%0d rows never read", rows_waiting.size()));
      if (rows_checked != rows_expected)
        fail($sformatf("%0d rows checked, %0d expected", rows_checked, rows_expected));
      if (rows_checked == 0) fail("no row checked");
      $display("BENCH: partition test %s, LANES %0d, %0d rows checked", test_name, LANES, rows_checked);
      done = 1'b1;
      if (!EMBEDDED) begin
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // every test ends within 100 us, so a stuck handshake fails early
  initial begin
    wait (selected);
    #500_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end
