// ---------------------------------------------------------------
// roc_tb.sv : self-checking top-level testbench of roc_top
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module roc_tb;

  import roc_model_pkg::*;
  import roc_tb_pkg::*;

  // ===============================================================
  // Device under test
  // ===============================================================

  logic         clk_core   = 1'b0;
  logic         rst_n      = 1'b1;
  logic         clk_ring   = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in    = 1'b0;
  wire          ring_out;
  logic [383:0] adc_high   = '0;
  logic [383:0] adc_low    = '0;
  logic [63:0]  adc_flag   = '0;
  wire  [23:0]  array_ctl;
  wire  [3:0]   clk_col_out;
  wire  [255:0] lane_data;
  wire  [3:0]   clk_word_out;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  roc_top dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .clk_ring     (clk_ring),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .adc_high     (adc_high),
    .adc_low      (adc_low),
    .adc_flag     (adc_flag),
    .array_ctl    (array_ctl),
    .clk_col_out  (clk_col_out),
    .lane_data    (lane_data),
    .clk_word_out (clk_word_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===============================================================
  // Settings
  // ===============================================================

  localparam int HOST_NODE     = 2;
  localparam int ABSENT_NODE   = 9;
  localparam int ERROR_LIMIT   = 40;

  real     core_period   = 7.1429;
  real     ring_period   = 100.0;
  real     ring_phase    = 23.917;
  string   test_name     = "workload";
  int      seed          = 1;
  bit      bad_model     = 1'b0;
  int      ring_delay    = 3;
  int      host_window   = 2;
  real     watchdog_us   = 4000.0;

  bit      bench_armed   = 1'b0;
  int      error_count   = 0;
  longint  ring_cycle    = 0;
  longint  core_cycle    = 0;
  realtime ring_edge_time = 0.0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("BENCH ERROR: t=%0.3f ns %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (error_count > 0) begin
      $display("BENCH: %0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ===============================================================
  // Clocks
  // ===============================================================

  // absolute edge times, so the period does not drift by rounding
  initial begin
    longint  edge_index;
    realtime next_edge;
    #0;
    void'($value$plusargs("period_ns=%f", core_period));
    edge_index = 0;
    forever begin
      edge_index++;
      next_edge = edge_index * (core_period / 2.0);
      #(next_edge - $realtime);
      if (!clk_core) core_cycle++;
      clk_core = ~clk_core;
    end
  end

  initial begin
    longint  edge_index;
    realtime next_edge;
    #0;
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    edge_index = 0;
    forever begin
      next_edge = ring_phase + edge_index * (ring_period / 2.0);
      #(next_edge - $realtime);
      if (!clk_ring) begin
        ring_cycle++;
        ring_edge_time = $realtime;
      end
      clk_ring = ~clk_ring;
      edge_index++;
    end
  end

  // first rising edge of clk_ring at or after a time
  function automatic longint ring_cycle_at(realtime when);
    real cycles;
    cycles = (when - ring_edge_time) / ring_period;
    return ring_cycle + longint'($ceil(cycles - 1.0e-6));
  endfunction

  function automatic realtime ring_time_of(longint cycle);
    return ring_edge_time + (cycle - ring_cycle) * ring_period;
  endfunction

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic wait_ring_until(longint cycle);
    while (ring_cycle < cycle) @(posedge clk_ring);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ===============================================================
  // Model state
  // ===============================================================

  // pedestal table: 0 unknown, 1 known, 2 one of two values
  byte         ped_state[4][2][256][2];
  logic [11:0] ped_value[4][2][256][2];
  logic [11:0] ped_other[4][2][256][2];

  int          active_half    = 0;
  bit          swap_possible  = 1'b0;
  bit          swap_pending   = 1'b0;
  realtime     swap_deadline  = 1.0e18;
  int          swaps_seen     = 0;
  realtime     last_flip_high = 0.0;
  logic [15:0] work_rows      = RESET_ROWS;
  logic [15:0] work_frames    = RESET_FRAMES;
  logic [15:0] work_ratio     = RESET_RATIO;
  logic [15:0] work_lat       = RESET_LAT;

  bit_history  busy_history   = new();
  bit_history  swap_history   = new();
  bit_history  half_history   = new();
  bit_history  stale_history  = new();
  status_read  status_reads[$];

  logic [15:0] hold_rows      = RESET_ROWS;
  logic [15:0] hold_frames    = RESET_FRAMES;
  logic [15:0] hold_ratio     = RESET_RATIO;
  logic [15:0] hold_lat       = RESET_LAT;
  int          lost_expected  = 0;

  burst_config bursts[$];
  int          burst_serial   = 0;

  // ===============================================================
  // Array model and control line checker
  // ===============================================================

  row_record   rows_pending[4][$];
  row_record   due_record[4][16];
  int          due_column[4][16];
  row_record   driven_record[4];
  int          driven_column[4];
  row_record   current_row[4];
  burst_config current_burst[4];
  bit          in_burst[4];
  int          burst_taken[4];
  int          seq_frame[4];
  int          seq_row[4];
  int          seq_cycle[4];
  longint      col_cycle[4];
  int          row_serial[4];
  longint      conversions_delivered[4];
  longint      samples_sent[4];
  int          control_errors[4];
  row_record   last_record[4];
  bit          undecided_chain = 1'b0;

  function automatic bit column_known(int quarter, int column, bit both);
    for (int h = 0; h < 2; h++) begin
      if (h == active_half || both) begin
        for (int gain = 0; gain < 2; gain++) begin
          if (ped_state[quarter][h][column][gain] == 0) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void control_error(int quarter, string text);
    control_errors[quarter]++;
    if (control_errors[quarter] <= 3) fail($sformatf("array_ctl quarter %0d: %s", quarter, text));
  endfunction

  function automatic void start_row(int quarter, realtime when);
    row_record   record;
    burst_config config_now;
    config_now = current_burst[quarter];
    record = new();
    record.quarter        = quarter;
    record.serial         = row_serial[quarter]++;
    record.burst          = config_now.serial;
    record.seed           = config_now.seed;
    record.frame          = seq_frame[quarter];
    record.row            = seq_row[quarter];
    record.first_of_frame = (seq_row[quarter] == 0);
    record.last_of_burst  = (seq_frame[quarter] == config_now.frames - 1) &&
                            (seq_row[quarter] == config_now.rows - 1);
    record.ratio          = config_now.ratio;
    record.row_start_time = when;
    record.delivered      = 0;
    record.previous       = last_record[quarter];
    last_record[quarter]  = record;

    // A SWAP answered before this first row is taken here for certain.
    // One still on its way may be taken here or at a later first row.
    if (record.first_of_frame && swap_pending && !undecided_chain && when > swap_deadline) begin
      record.half_mode = 0;
      record.half      = 1 - active_half;
      active_half      = record.half;
      swap_pending     = 1'b0;
      swap_possible    = 1'b0;
      swap_deadline    = 1.0e18;
      swaps_seen++;
      last_flip_high   = when + (4 * config_now.lat + 60) * core_period;
      swap_history.change(when - 120 * core_period, last_flip_high, 1'b0);
      half_history.change(when - 120 * core_period, last_flip_high, 1'(record.half));
      $display("BENCH: pedestal half %0d from frame %0d row %0d of burst %0d", record.half,
               record.frame, record.row, record.burst);
    end else if (record.first_of_frame && swap_possible) begin
      record.half_mode = 2;
      undecided_chain  = 1'b1;
    end else if (undecided_chain) begin
      record.half_mode = 1;
    end else begin
      record.half_mode = 0;
      record.half      = active_half;
    end
    record.swap_candidate = (record.half_mode == 2);
    record.need_both      = undecided_chain;
    rows_pending[quarter].push_back(record);
    current_row[quarter] = record;
  endfunction

  function automatic void control_step(int quarter, logic [5:0] lines, realtime when);
    logic [5:0] expected;
    int         slot;
    if (!in_burst[quarter]) begin
      if (lines == 6'b000000) return;
      if (lines != 6'b100111) begin
        control_error(quarter, $sformatf("lines %06b outside a burst", lines));
        return;
      end
      while (burst_taken[quarter] < bursts.size() && bursts[burst_taken[quarter]].revoked)
        burst_taken[quarter]++;
      if (burst_taken[quarter] >= bursts.size()) begin
        control_error(quarter, "a burst started with no accepted START");
        return;
      end
      current_burst[quarter] = bursts[burst_taken[quarter]];
      burst_taken[quarter]++;
      current_burst[quarter].started = 1'b1;
      if (current_burst[quarter].first_row_time == 0.0) current_burst[quarter].first_row_time = when;
      in_burst[quarter]  = 1'b1;
      seq_frame[quarter] = 0;
      seq_row[quarter]   = 0;
      seq_cycle[quarter] = 0;
    end

    expected = {1'b1, seq_cycle[quarter] == 33, seq_cycle[quarter] == 32,
                seq_cycle[quarter] == 0 && seq_row[quarter] == 0,
                seq_cycle[quarter] == 0, seq_cycle[quarter] < 32};
    if (lines !== expected)
      control_error(quarter, $sformatf("frame %0d row %0d cycle %0d: lines %06b, expected %06b",
                                       seq_frame[quarter], seq_row[quarter], seq_cycle[quarter],
                                       lines, expected));

    if (seq_cycle[quarter] == 0) start_row(quarter, when);
    if (seq_cycle[quarter] < 32) begin
      slot = int'((col_cycle[quarter] + current_burst[quarter].lat - 1) % 16);
      due_record[quarter][slot] = current_row[quarter];
      due_column[quarter][slot] = seq_cycle[quarter];
    end

    seq_cycle[quarter]++;
    if (seq_cycle[quarter] == 34) begin
      seq_cycle[quarter] = 0;
      seq_row[quarter]++;
      if (seq_row[quarter] == current_burst[quarter].rows) begin
        seq_row[quarter] = 0;
        seq_frame[quarter]++;
        if (seq_frame[quarter] == current_burst[quarter].frames) begin
          in_burst[quarter] = 1'b0;
        end
      end
    end
  endfunction

  // Columns 0 to 3 and 252 to 255 of a quarter are pixel words 1 and 64
  // of its lanes. In the lookalike burst their samples give the idle
  // word, as (544 * 0x505) >> 4 = 0xAAAA.
  localparam logic [11:0] LOOKALIKE_RATIO = 12'h505;
  localparam int          LOOKALIKE_STEP  = 544;

  int lookalike_burst = -1;

  function automatic bit lookalike_column(int column);
    return column < 4 || column >= 252;
  endfunction

  function automatic adc_sample_t lookalike_sample(row_record record, int column, adc_sample_t sample);
    logic [11:0] low_pedestal;
    if (!lookalike_column(column) || !record.known[column] || record.half_mode != 0) return sample;
    if (record.ratio != LOOKALIKE_RATIO || ped_state[record.quarter][record.half][column][1] != 1)
      return sample;
    low_pedestal = ped_value[record.quarter][record.half][column][1];
    if (int'(low_pedestal) + LOOKALIKE_STEP > 4095) return sample;
    sample.high_sat = 1'b1;
    sample.low_sat  = 1'b0;
    sample.low      = 12'(int'(low_pedestal) + LOOKALIKE_STEP);
    return sample;
  endfunction

  task automatic drive_quarter(int quarter);
    int          slot;
    int          conversion;
    int          column;
    int          group;
    row_record   record;
    adc_sample_t sample;
    logic [31:0] hash;
    slot = int'(col_cycle[quarter] % 16);
    record = due_record[quarter][slot];
    if (record != null) begin
      due_record[quarter][slot] = null;
      conversion = due_column[quarter][slot];
      for (int g = 0; g < 8; g++) begin
        column = 32 * g + conversion;
        group  = 8 * quarter + g;
        record.known[column] = column_known(quarter, column, record.need_both);
        hash   = sample_hash(record.seed, record.frame, record.row, 256 * quarter + column);
        sample = make_sample(hash, mix32(hash ^ 32'h5A5A0F0F), record.known[column]);
        if (record.burst == lookalike_burst) sample = lookalike_sample(record, column, sample);
        record.samples[column] = sample;
        adc_high[12 * group +: 12] = sample.high;
        adc_low[12 * group +: 12]  = sample.low;
        adc_flag[2 * group]        = sample.high_sat;
        adc_flag[2 * group + 1]    = sample.low_sat;
      end
      driven_record[quarter] = record;
      driven_column[quarter] = conversion;
    end else begin
      for (int g = 0; g < 8; g++) begin
        group = 8 * quarter + g;
        adc_high[12 * group +: 12] = 12'($urandom);
        adc_low[12 * group +: 12]  = 12'($urandom);
        adc_flag[2 * group +: 2]   = 2'($urandom);
      end
    end
  endtask

  task automatic array_edge(int quarter);
    realtime    edge_time;
    logic [5:0] lines;
    edge_time = $realtime;
    #1;
    if (!bench_armed || !rst_n) return;
    lines = array_ctl[6 * quarter +: 6];
    col_cycle[quarter]++;
    if (driven_record[quarter] != null) begin
      driven_record[quarter].capture_time[driven_column[quarter]] = edge_time;
      driven_record[quarter].delivered++;
      conversions_delivered[quarter]++;
      driven_record[quarter] = null;
    end
    control_step(quarter, lines, edge_time);
    #3;
    if (!rst_n) return;
    drive_quarter(quarter);
  endtask

  for (genvar q = 0; q < 4; q++) begin : g_array
    always @(posedge clk_col_out[q]) array_edge(q);
  end

  // ===============================================================
  // Forwarded clocks
  // ===============================================================

  realtime    clock_change[8];
  wire  [7:0] forwarded_clocks = {clk_col_out, clk_word_out};
  bit         clock_error_shown = 1'b0;

  function automatic void clock_problem(string text);
    if (!clock_error_shown) fail(text);
    clock_error_shown = 1'b1;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_clock
    always @(forwarded_clocks[b]) begin
      realtime width;
      width = $realtime - clock_change[b];
      if (bench_armed && !test_mode && clock_change[b] > 0.0 && width < core_period - 0.01)
        clock_problem($sformatf("forwarded clock bit %0d phase of %0.3f ns", b, width));
      clock_change[b] = $realtime;
    end
  end

  // the four copies of each forwarded clock move together
  always @(forwarded_clocks) begin
    #0.01;
    if (bench_armed && !test_mode &&
        (clk_word_out != {4{clk_word_out[0]}} || clk_col_out != {4{clk_col_out[0]}}))
      clock_problem($sformatf("forwarded clocks out of step: clk_word_out %04b clk_col_out %04b",
                              clk_word_out, clk_col_out));
  end

  // every rising edge of clk_col_out is one of clk_word_out
  always @(posedge clk_col_out[0]) begin
    #0.01;
    if (bench_armed && !test_mode && $realtime - clock_change[0] > 0.02)
      clock_problem("clk_col_out rose without clk_word_out");
  end

  // The dividers leave reset four clk_core cycles after rst_n rises and
  // start at the next edge. A release in the time step of a clk_core
  // edge is not judged.
  realtime core_rise_time = 0.0;

  always @(posedge clk_core) core_rise_time = $realtime;

  always @(posedge rst_n) begin
    int edges;
    bit judged;
    judged = bench_armed && !test_mode && $realtime - core_rise_time > 0.05;
    edges  = 0;
    while (rst_n && edges < 8 && clk_word_out[0] !== 1'b1) begin
      @(posedge clk_core);
      edges++;
      #0.5;
    end
    if (judged && rst_n && edges != 5)
      fail($sformatf("clk_word_out first rose at clk_core edge %0d after rst_n rose, expected 5", edges));
  end

  // ===============================================================
  // Lane monitor
  // ===============================================================

  localparam int ROW_LATENCY = 20;

  localparam int PHASE_QUIET      = 0;
  localparam int PHASE_GAP        = 1;
  localparam int PHASE_FIRST      = 2;
  localparam int PHASE_BETWEEN    = 3;
  localparam int PHASE_AFTER      = 4;
  localparam int PHASE_RESET      = 5;
  localparam int PHASES           = 6;

  localparam int WRONG_IN_RESET   = 0;
  localparam int WRONG_BEFORE     = 1;
  localparam int WRONG_FIRST_EDGE = 2;
  localparam int WRONG_OUTSIDE    = 3;
  localparam int WRONG_KINDS      = 4;
  localparam int WRONG_LIMIT      = 3;

  logic [15:0] packet_word[16][PACKET_WORDS];
  int          monitor_word = -1;
  realtime     header_time;
  realtime     previous_header_time = 0.0;
  int          previous_serial = -10;
  int          previous_burst = -10;
  int          row_latency_max = 0;
  int          margin_min = 1000;
  int          rows_checked = 0;
  int          word_errors = 0;

  bit          word_clock_seen[4];
  bit          word_clock_noted[4];
  bit          burst_gap = 1'b0;
  int          idle_phase = PHASE_QUIET;
  longint      idle_words[PHASES];
  longint      idle_errors = 0;
  int          wrong_shown[WRONG_KINDS];
  longint      reset_words = 0;
  longint      release_words[4];
  int          release_edges[4];
  longint      lookalike_words = 0;

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_GAP:     return "between packets";
      PHASE_FIRST:   return "before the first burst";
      PHASE_BETWEEN: return "between bursts";
      PHASE_AFTER:   return "after the last burst";
      PHASE_RESET:   return "after a reset in a burst";
      default:       return "outside bursts";
    endcase
  endfunction

  function automatic void lane_word_error(int lane, logic [15:0] expected, int kind, string when);
    idle_errors++;
    wrong_shown[kind]++;
    if (wrong_shown[kind] <= WRONG_LIMIT)
      fail($sformatf("lane %0d carries %04h %s, expected %04h", lane, lane_data[16 * lane +: 16], when,
                     expected));
  endfunction

  // Packets are framed by time, because a header, pixel or CRC word can
  // equal the idle word.
  always @(posedge clk_word_out[0]) begin
    realtime edge_time;
    edge_time = $realtime;
    #2;
    lane_sample(edge_time);
  end

  function automatic void lane_sample(realtime edge_time);
    if (!bench_armed || !rst_n || test_mode) begin
      monitor_word = -1;
      return;
    end
    if (monitor_word < 0) begin
      if (!packet_due(edge_time)) begin
        idle_sample();
        return;
      end
      monitor_word = 0;
      header_time  = edge_time;
      burst_gap    = 1'b0;
    end
    for (int lane = 0; lane < 16; lane++) packet_word[lane][monitor_word] = lane_data[16 * lane +: 16];
    monitor_word++;
    if (monitor_word == PACKET_WORDS) begin
      monitor_word = -1;
      check_packet();
    end
  endfunction

  // header due ROW_LATENCY clk_core cycles after the capture of conversion 31
  function automatic bit packet_due(realtime edge_time);
    realtime due;
    if (rows_pending[0].size() == 0) return 1'b0;
    if (rows_pending[0][0].capture_time[31] == 0.0) return 1'b0;
    due = rows_pending[0][0].capture_time[31] + ROW_LATENCY * core_period;
    return edge_time > due - core_period / 2.0;
  endfunction

  function automatic void idle_sample();
    int phase;
    phase = burst_gap ? PHASE_GAP : idle_phase;
    for (int lane = 0; lane < 16; lane++) begin
      if (lane_data[16 * lane +: 16] !== IDLE_WORD)
        lane_word_error(lane, IDLE_WORD, WRONG_OUTSIDE, $sformatf("outside a packet (%s)", phase_name(phase)));
    end
    idle_words[phase] += 16;
  endfunction

  // RESET_WORD from rst_n up to the first rising clk_word_out[Q] after
  // its release, IDLE_WORD at that edge
  for (genvar q = 0; q < 4; q++) begin : g_word_clock
    always @(posedge clk_word_out[q]) begin
      if (rst_n && !test_mode) word_clock_seen[q] = 1'b1;
    end
  end

  always @(negedge rst_n) begin
    for (int q = 0; q < 4; q++) begin
      word_clock_seen[q]  = 1'b0;
      word_clock_noted[q] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    #2;
    reset_lane_sample();
  end

  function automatic void reset_lane_sample();
    int lane;
    if (!bench_armed || test_mode) return;
    for (int q = 0; q < 4; q++) begin
      if (!rst_n || !word_clock_seen[q]) begin
        for (int i = 0; i < 4; i++) begin
          lane = 4 * q + i;
          if (lane_data[16 * lane +: 16] !== RESET_WORD)
            lane_word_error(lane, RESET_WORD, rst_n ? WRONG_BEFORE : WRONG_IN_RESET,
                            rst_n ? "after rst_n before the first clk_word_out edge" : "during rst_n");
        end
        if (rst_n) release_words[q] += 4;
        else reset_words += 4;
      end else if (!word_clock_noted[q]) begin
        word_clock_noted[q] = 1'b1;
        release_edges[q]++;
        for (int i = 0; i < 4; i++) begin
          lane = 4 * q + i;
          if (lane_data[16 * lane +: 16] !== IDLE_WORD)
            lane_word_error(lane, IDLE_WORD, WRONG_FIRST_EDGE, "at the first clk_word_out edge after rst_n");
        end
      end
    end
  endfunction

  // pedestal options of one column and gain in one half
  function automatic int pedestal_options(int quarter, int half, int column, int gain,
                                          output logic [11:0] first, output logic [11:0] second);
    first  = ped_value[quarter][half][column][gain];
    second = ped_other[quarter][half][column][gain];
    return int'(ped_state[quarter][half][column][gain]);
  endfunction

  // 1 when the actual value is possible with this half; resolves on request
  function automatic bit pixel_possible(row_record record, int column, int half,
                                        logic [15:0] actual, bit resolve,
                                        output logic [15:0] expected);
    adc_sample_t sample;
    logic [11:0] high_a, high_b, low_a, low_b;
    int          high_count, low_count;
    logic [15:0] value;
    bit          found;
    int          gain;
    int          match_count;
    logic [11:0] matched;
    sample = record.samples[column];
    if (!record.known[column]) begin
      expected = pixel_value(sample.high, sample.low, sample.high_sat, sample.low_sat,
                             12'd0, 12'd0, record.ratio);
      return actual == expected;
    end
    high_count = pedestal_options(record.quarter, half, column, 0, high_a, high_b);
    low_count  = pedestal_options(record.quarter, half, column, 1, low_a, low_b);
    if (high_count == 0 || low_count == 0) begin
      expected = 16'hxxxx;
      return 1'b0;
    end
    expected = pixel_value(sample.high, sample.low, sample.high_sat, sample.low_sat,
                           high_a, low_a, record.ratio);
    if (sample.high_sat && sample.low_sat) return actual == expected;
    gain = sample.high_sat ? 1 : 0;
    found = 1'b0;
    match_count = 0;
    for (int option = 0; option < 2; option++) begin
      logic [11:0] pick;
      if (gain == 0) begin
        if (option == 1 && high_count != 2) continue;
        pick = option ? high_b : high_a;
        value = pixel_value(sample.high, sample.low, sample.high_sat, sample.low_sat,
                            pick, low_a, record.ratio);
      end else begin
        if (option == 1 && low_count != 2) continue;
        pick = option ? low_b : low_a;
        value = pixel_value(sample.high, sample.low, sample.high_sat, sample.low_sat,
                            high_a, pick, record.ratio);
      end
      if (value == actual) begin
        found = 1'b1;
        match_count++;
        matched = pick;
      end
    end
    if (found && resolve && match_count == 1 && ped_state[record.quarter][half][column][gain] == 2) begin
      ped_state[record.quarter][half][column][gain] = 1;
      ped_value[record.quarter][half][column][gain] = matched;
      $display("BENCH: quarter %0d half %0d column %0d gain %0d settled at %03h",
               record.quarter, half, column, gain, matched);
    end
    return found;
  endfunction

  function automatic int quarter_mismatches(row_record record, int half, bit report);
    int          count;
    int          lane;
    int          column;
    logic [15:0] actual;
    logic [15:0] expected;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      lane = 4 * record.quarter + i;
      for (int word = 1; word <= 64; word++) begin
        column = lane_column(i, word);
        actual = packet_word[lane][word];
        if (!pixel_possible(record, column, half, actual, report, expected)) begin
          count++;
          if (report) begin
            word_errors++;
            fail($sformatf("lane %0d word %0d at %0.3f ns (column %0d, frame %0d row %0d, half %0d): expected %04h actual %04h",
                           lane, word, header_time + word * 2 * core_period,
                           256 * record.quarter + column, record.frame, record.row, half,
                           expected, actual));
          end
        end
      end
    end
    return count;
  endfunction

  function automatic void check_packet();
    row_record   record[4];
    logic [15:0] crc;
    logic [15:0] expected;
    int          mismatches[4][2];
    int          half;
    int          base;
    bit          candidate;
    bit          all_old, all_new;
    int          latency;
    realtime     spacing;
    burst_config config_now;

    for (int q = 0; q < 4; q++) begin
      if (rows_pending[q].size() == 0) begin
        fail($sformatf("packet at %0.3f ns with no row captured (lane 0 header %04h, lane 1 %04h)",
                       header_time, packet_word[0][0], packet_word[1][0]));
        return;
      end
      record[q] = rows_pending[q].pop_front();
    end

    // header words
    for (int q = 0; q < 4; q++) begin
      if (record[q].frame != record[0].frame || record[q].row != record[0].row)
        fail($sformatf("quarters disagree on the row of the packet at %0.3f ns", header_time));
      for (int i = 0; i < 4; i++) begin
        expected = header_word(i, 4 * q + i, record[q].frame, record[q].row,
                               record[q].last_of_burst, record[q].first_of_frame);
        if (packet_word[4 * q + i][0] !== expected)
          fail($sformatf("lane %0d word 0 (header) at %0.3f ns: expected %04h actual %04h (frame %0d row %0d)",
                         4 * q + i, header_time, expected, packet_word[4 * q + i][0],
                         record[q].frame, record[q].row));
      end
      if (record[q].delivered != 32)
        fail($sformatf("quarter %0d row frame %0d row %0d sent after %0d of 32 conversions",
                       q, record[q].frame, record[q].row, record[q].delivered));
    end

    // CRC of every lane over its own words
    for (int lane = 0; lane < 16; lane++) begin
      crc = 16'hFFFF;
      for (int word = 0; word <= 64; word++) crc = crc16_word(crc, packet_word[lane][word]);
      if (packet_word[lane][65] !== crc)
        fail($sformatf("lane %0d word 65 (CRC) at %0.3f ns: expected %04h actual %04h",
                       lane, header_time + 130 * core_period, crc, packet_word[lane][65]));
    end

    // pixel words, with the pedestal half chosen once for all quarters
    base = (record[0].previous != null) ? record[0].previous.half : 0;
    case (record[0].half_mode)
      0:       half = record[0].half;
      1:       half = base;
      default: half = base;
    endcase
    candidate = (record[0].half_mode == 2) && swap_possible;
    if (candidate) begin
      for (int q = 0; q < 4; q++) begin
        mismatches[q][base]     = quarter_mismatches(record[q], base, 1'b0);
        mismatches[q][1 - base] = quarter_mismatches(record[q], 1 - base, 1'b0);
      end
      all_old = 1'b1;
      all_new = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (mismatches[q][base] != 0) all_old = 1'b0;
        if (mismatches[q][1 - base] != 0) all_new = 1'b0;
      end
      if (all_new && !all_old) begin
        half = 1 - base;
      end else if (!all_new && !all_old) begin
        int new_count;
        new_count = 0;
        for (int q = 0; q < 4; q++)
          if (mismatches[q][1 - base] == 0) new_count++;
        if (new_count > 0)
          fail($sformatf("pedestal swap split: %0d of 4 quarters flipped at frame %0d row %0d",
                         new_count, record[0].frame, record[0].row));
      end else if (all_new && all_old) begin
        $display("BENCH: frame %0d row %0d cannot tell the pedestal halves apart", record[0].frame,
                 record[0].row);
      end
      if (half != base) begin
        swaps_seen++;
        $display("BENCH: pedestal half %0d -> %0d at frame %0d row %0d (burst %0d)",
                 base, half, record[0].frame, record[0].row, record[0].burst);
        last_flip_high = record[0].capture_time[0] + 60 * core_period;
        swap_history.change(record[0].row_start_time - 120 * core_period, last_flip_high, 1'b0);
        half_history.change(record[0].row_start_time - 120 * core_period, last_flip_high, 1'(half));
        swap_possible = 1'b0;
        swap_pending  = 1'b0;
        swap_deadline = 1.0e18;
      end else if (!all_new && record[0].row_start_time > swap_deadline) begin
        fail($sformatf("pedestal swap not taken at frame %0d row %0d, although SWAP was acknowledged",
                       record[0].frame, record[0].row));
      end
    end
    for (int q = 0; q < 4; q++) record[q].half = half;
    if (record[0] == last_record[0] && undecided_chain) begin
      undecided_chain = 1'b0;
      active_half     = half;
    end
    for (int q = 0; q < 4; q++) void'(quarter_mismatches(record[q], half, 1'b1));

    // timing against the capture of the row's last conversion
    for (int q = 0; q < 4; q++) begin
      if (record[q].capture_time[31] != record[0].capture_time[31])
        fail($sformatf("quarter %0d captured conversion 31 at %0.3f ns, quarter 0 at %0.3f ns",
                       q, record[q].capture_time[31], record[0].capture_time[31]));
      samples_sent[q] += 256;
    end
    latency = int'((header_time - record[0].capture_time[31]) / core_period);
    if (latency > row_latency_max) row_latency_max = latency;
    if (latency != ROW_LATENCY)
      fail($sformatf("row latency %0d clk_core cycles for frame %0d row %0d (header at %0.3f ns, conversion 31 captured at %0.3f ns, conversion 0 at %0.3f ns)",
                     latency, record[0].frame, record[0].row, header_time, record[0].capture_time[31],
                     record[0].capture_time[0]));
    if (record[0].burst == previous_burst && record[0].serial == previous_serial + 1) begin
      spacing = header_time - previous_header_time;
      if (spacing < 136 * core_period - 0.5 || spacing > 136 * core_period + 0.5)
        fail($sformatf("packets %0.3f ns apart in a running burst", spacing));
    end
    // corner-turn margin: last bank read of this row against the first
    // write of the row two later into the same bank pair
    if (rows_pending[0].size() > 1 && rows_pending[0][1].burst == record[0].burst &&
        rows_pending[0][1].delivered > 0) begin
      int margin;
      margin = int'((rows_pending[0][1].capture_time[0] + 7 * core_period -
                     (header_time - 6 * core_period + 130 * core_period)) / core_period);
      if (margin < margin_min) margin_min = margin;
      if (margin < 1)
        fail($sformatf("corner-turn margin %0d clk_core cycles after frame %0d row %0d", margin,
                       record[0].frame, record[0].row));
    end
    previous_burst       = record[0].burst;
    previous_serial      = record[0].serial;
    previous_header_time = header_time;
    rows_checked++;
    burst_gap            = !record[0].last_of_burst;
    for (int lane = 0; lane < 16; lane++)
      for (int word = 0; word < PACKET_WORDS; word++)
        if (packet_word[lane][word] === IDLE_WORD) lookalike_words++;

    if (record[0].last_of_burst) begin
      foreach (bursts[b]) begin
        if (bursts[b].serial == record[0].burst) config_now = bursts[b];
      end
      if (config_now != null) begin
        config_now.done = 1'b1;
        config_now.last_crc_time = header_time + 130 * core_period;
        busy_history.change(config_now.last_crc_time - 2 * core_period,
                            config_now.last_crc_time + 6 * core_period, 1'b0);
      end
    end
  endfunction

  // ===============================================================
  // Core reset effects
  // ===============================================================

  always @(negedge rst_n) begin
    if (bench_armed) core_reset_flush();
  end

  function automatic void core_reset_flush();
    realtime now;
    now = $realtime;
    monitor_word = -1;
    burst_gap    = 1'b0;
    for (int q = 0; q < 4; q++) begin
      rows_pending[q].delete();
      for (int s = 0; s < 16; s++) due_record[q][s] = null;
      driven_record[q] = null;
      current_row[q]   = null;
      in_burst[q]      = 1'b0;
      last_record[q]   = null;
    end
    foreach (bursts[b]) begin
      if (!bursts[b].started) bursts[b].revoked = 1'b1;
      bursts[b].done = 1'b1;
    end
    busy_history.change(now, now + 100.0, 1'b0);
    swap_history.change(now, now + 100.0, 1'b0);
    half_history.change(now, now + 100.0, 1'b0);
    active_half   = 0;
    undecided_chain = 1'b0;
    swap_possible = 1'b0;
    swap_pending  = 1'b0;
    swap_deadline = 1.0e18;
    previous_burst = -10;
    work_rows     = RESET_ROWS;
    work_frames   = RESET_FRAMES;
    work_ratio    = RESET_RATIO;
    work_lat      = RESET_LAT;
  endfunction

  // outputs held quiet while rst_n is low
  always @(negedge rst_n) begin
    #300;
    if (bench_armed && !rst_n && !test_mode) begin
      if (array_ctl !== '0)    fail($sformatf("array_ctl %06h during rst_n", array_ctl));
      if (lane_data !== '0)    fail("lane_data not zero during rst_n");
      if (clk_word_out !== '0) fail("clk_word_out not low during rst_n");
      if (clk_col_out !== '0)  fail("clk_col_out not low during rst_n");
    end
  end

  // ===============================================================
  // Ring: receiver of ring_out
  // ===============================================================

  int          rx_count = 0;
  ring_frame_t rx_frame;
  longint      rx_start_cycle;
  realtime     rx_start_time;
  longint      last_slot_cycle = -1;
  longint      ring_release_cycle = -1;
  realtime     ring_reset_time = -1.0;
  int          node_seen[16];
  bit          node_lap[16];
  int          absent_passes = 0;
  int          slot_error_count = 0;

  always @(posedge clk_ring) begin
    longint  cycle;
    realtime edge_time;
    cycle = ring_cycle;
    edge_time = $realtime;
    #75;
    ring_receive(cycle, edge_time);
  end

  function automatic void ring_receive(longint cycle, realtime edge_time);
    if (!bench_armed) return;
    if (!ring_rst_n) begin
      rx_count = 0;
      last_slot_cycle = -1;
      if (ring_reset_time >= 0.0 && edge_time > ring_reset_time + 1.0 && ring_out !== 1'b0)
        fail("ring_out not 0 during ring_rst_n");
      return;
    end
    if (rx_count == 0) begin
      if (ring_out === 1'b0) return;
      if (ring_out !== 1'b1) begin
        fail("ring_out unknown");
        return;
      end
      rx_start_cycle = cycle;
      rx_start_time  = edge_time;
      if (last_slot_cycle >= 0 && cycle - last_slot_cycle != RING_SLOT_CYCLES) begin
        slot_error_count++;
        if (slot_error_count <= 3)
          fail($sformatf("ring slot %0d cycles after the previous one", cycle - last_slot_cycle));
      end
      if (last_slot_cycle < 0 && ring_release_cycle >= 0) begin
        $display("BENCH: first ring slot %0d clk_ring cycles after ring_rst_n release",
                 cycle - ring_release_cycle);
        if (cycle - ring_release_cycle < 62 || cycle - ring_release_cycle > 68)
          fail($sformatf("first ring slot %0d cycles after release", cycle - ring_release_cycle));
        ring_release_cycle = -1;
      end
      last_slot_cycle = cycle;
    end
    rx_frame = {rx_frame[46:0], ring_out};
    rx_count++;
    if (rx_count == RING_FRAME_BITS) begin
      rx_count = 0;
      ring_frame_done(rx_frame, cycle, rx_start_time);
    end
  endfunction

  // frame from the master, then the other nodes in ring order
  function automatic void ring_frame_done(ring_frame_t frame, longint end_cycle, realtime start_time);
    tx_entry entry;
    if (^frame === 1'bx) begin
      fail("unknown bits in a ring_out frame");
      return;
    end
    if (frame.kind == KIND_EMPTY) begin
      if (frame[46:0] != '0) fail($sformatf("EMPTY slot with fields set: %012h", frame));
    end else begin
      if (!frame.lap) fail($sformatf("frame sent without lap: %s", frame_text(frame)));
      if (frame.kind > KIND_NOT_EXEC) fail($sformatf("reserved type sent: %s", frame_text(frame)));
    end
    if (frame.kind != KIND_EMPTY && frame.dest == ABSENT_NODE) absent_passes++;

    frame = other_node(1, frame);
    entry = new();
    entry.frame = host_node(frame, end_cycle, start_time, entry);
    entry.frame = other_node(3, entry.frame);
    entry.ready = end_cycle + 1 + ring_delay;
    tx_queue.push_back(entry);
  endfunction

  function automatic ring_frame_t other_node(int node, ring_frame_t frame);
    if (frame.kind == KIND_EMPTY || frame.dest != node) return frame;
    node_seen[node]++;
    node_lap[node] = frame.lap;
    if (frame.kind == KIND_WRITE || frame.kind == KIND_READ)
      return make_frame(KIND_ACK, 1'b0, frame.src, 4'(node), frame.tag, frame.addr, frame.data);
    return empty_frame();
  endfunction

  // ===============================================================
  // Ring: transmitter to ring_in
  // ===============================================================

  tx_entry tx_queue[$];
  tx_entry tx_current;
  int      tx_index = 0;
  longint  tx_last_end = -10;

  always @(posedge clk_ring) begin
    longint cycle;
    cycle = ring_cycle;
    #20;
    ring_transmit(cycle);
  end

  function automatic void lose_request(ring_request request);
    if (request == null) return;
    request.lost_on_line = 1'b1;
    request.abandoned    = 1'b1;
    request.abandon_time = $realtime;
  endfunction

  function automatic void ring_transmit(longint cycle);
    int     pick;
    longint next_exact;
    if (!ring_rst_n) begin
      if (tx_current != null) begin
        lose_request(tx_current.request);
        tx_current = null;
      end
      for (int i = tx_queue.size() - 1; i >= 0; i--) begin
        if (tx_queue[i].exact < 0 && tx_queue[i].ready <= cycle) begin
          lose_request(tx_queue[i].request);
          tx_queue.delete(i);
        end else if (tx_queue[i].exact >= 0 && tx_queue[i].exact <= cycle) begin
          fail("bench: exact ring frame falls in ring_rst_n");
          lose_request(tx_queue[i].request);
          tx_queue.delete(i);
        end
      end
      ring_in = 1'b0;
      return;
    end

    if (tx_current == null && cycle >= tx_last_end + 2) begin
      pick = -1;
      next_exact = -1;
      foreach (tx_queue[i]) begin
        if (tx_queue[i].exact >= 0) begin
          if (tx_queue[i].exact == cycle) pick = i;
          if (tx_queue[i].exact < cycle) begin
            fail("bench: exact ring frame missed its cycle");
            tx_queue[i].exact = cycle;
            pick = i;
          end
          if (next_exact < 0 || tx_queue[i].exact < next_exact) next_exact = tx_queue[i].exact;
        end
      end
      if (pick < 0) begin
        foreach (tx_queue[i]) begin
          if (pick < 0 && tx_queue[i].exact < 0 && tx_queue[i].ready <= cycle) pick = i;
        end
        // keep the line free for a frame placed at an exact cycle
        if (pick >= 0 && next_exact >= 0 && cycle + RING_FRAME_BITS + 1 > next_exact) begin
          if (tx_queue[pick].frame.kind == KIND_EMPTY) tx_queue.delete(pick);
          pick = -1;
        end
      end
      if (pick >= 0) begin
        tx_current = tx_queue[pick];
        tx_queue.delete(pick);
        tx_index = 0;
        count_lost(tx_current.frame);
      end
    end

    if (tx_current != null) begin
      ring_in = tx_current.frame[RING_FRAME_BITS - 1 - tx_index];
      tx_index++;
      if (tx_index == RING_FRAME_BITS) begin
        if (tx_current.request != null)
          tx_current.request.sent_end_time = $realtime - 20.0 + ring_period;
        tx_current = null;
        tx_last_end = cycle;
      end
    end else begin
      ring_in = 1'b0;
    end
  endfunction

  // frames the master must remove and count
  function automatic void count_lost(ring_frame_t frame);
    if (frame.kind == KIND_EMPTY) return;
    if (frame.dest == ABSENT_NODE) return;
    if (frame.lap) lost_expected++;
    else if (frame.dest == 0 && frame.kind != KIND_WRITE && frame.kind != KIND_READ) lost_expected++;
  endfunction

  // ===============================================================
  // Ring: host bridge
  // ===============================================================

  ring_request host_queue[$];
  ring_request host_outstanding[$];
  ring_request host_abandoned[$];
  int          next_tag = 0;

  function automatic int allocate_tag();
    bit used;
    for (int i = host_abandoned.size() - 1; i >= 0; i--) begin
      if ($realtime - host_abandoned[i].abandon_time > 60_000.0) host_abandoned.delete(i);
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      next_tag = (next_tag + 1) % 8;
      used = 1'b0;
      foreach (host_outstanding[i]) if (host_outstanding[i].frame.tag == next_tag) used = 1'b1;
      foreach (host_abandoned[i]) if (host_abandoned[i].frame.tag == next_tag) used = 1'b1;
      if (!used) return next_tag;
    end
    return -1;
  endfunction

  function automatic ring_frame_t host_node(ring_frame_t frame, longint end_cycle, realtime start_time,
                                            tx_entry entry);
    ring_request request;
    int          tag;
    int          open_count;
    if (frame.kind != KIND_EMPTY && frame.dest == HOST_NODE) begin
      host_receive(frame, start_time);
      frame = empty_frame();
    end
    open_count = 0;
    foreach (host_outstanding[i])
      if (host_outstanding[i].exact_cycle < 0 || host_outstanding[i].exact_cycle <= end_cycle) open_count++;
    if (frame.kind == KIND_EMPTY && host_queue.size() > 0 && open_count < host_window) begin
      request = host_queue[0];
      if (request.exact_cycle < 0 && request.not_before <= end_cycle) begin
        tag = request.no_response ? int'(request.frame.tag) : allocate_tag();
        if (tag >= 0) begin
          void'(host_queue.pop_front());
          request.frame.tag = 3'(tag);
          request.sent = 1'b1;
          if (!request.no_response) host_outstanding.push_back(request);
          entry.request = request;
          frame = request.frame;
        end
      end
    end
    return frame;
  endfunction

  function automatic void host_receive(ring_frame_t frame, realtime start_time);
    ring_request request;
    int          index;
    index = -1;
    foreach (host_outstanding[i]) begin
      if (index < 0 && host_outstanding[i].frame.tag == frame.tag) index = i;
    end
    if (index < 0) begin
      foreach (host_abandoned[i]) begin
        if (host_abandoned[i].frame.tag == frame.tag) begin
          if (host_abandoned[i].lost_on_line || start_time > host_abandoned[i].abandon_time)
            fail($sformatf("response to an abandoned request after ring_rst_n: %s (%s)",
                           frame_text(frame), host_abandoned[i].label));
          host_abandoned.delete(i);
          return;
        end
      end
      fail($sformatf("response with no request: %s", frame_text(frame)));
      return;
    end
    request = host_outstanding[index];
    host_outstanding.delete(index);
    request.response = frame;
    request.response_start_time = start_time;
    request.done = 1'b1;
    check_response(request);
  endfunction

  function automatic void check_response(ring_request request);
    ring_frame_t frame;
    bit          allowed;
    frame = request.response;
    if (frame.src != request.frame.dest || frame.addr != request.frame.addr)
      fail($sformatf("%s: response %s does not match request %s",
                     request.label, frame_text(frame), frame_text(request.frame)));
    if (request.frame.dest == 0 && !frame.lap)
      fail($sformatf("%s: node 0 response without lap", request.label));
    allowed = 1'b0;
    foreach (request.allowed[i]) if (request.allowed[i] == frame.kind) allowed = 1'b1;
    if (!allowed) begin
      fail($sformatf("%s: answered %s (data %04h)", request.label, kind_name(frame.kind), frame.data));
    end else if (frame.kind == KIND_ACK && request.check_data &&
                 (frame.data & request.data_mask) !== (request.expect_data & request.data_mask)) begin
      fail($sformatf("%s: data %04h, expected %04h (mask %04h)", request.label, frame.data,
                     request.expect_data, request.data_mask));
    end
    if (frame.kind == KIND_ERROR && frame.data != 16'd0)
      fail($sformatf("%s: ERROR with data %04h", request.label, frame.data));
    if (frame.kind == KIND_ACK && request.frame.kind == KIND_WRITE && frame.data != request.frame.data)
      fail($sformatf("%s: write ACK data %04h, written %04h", request.label, frame.data, request.frame.data));
    if (request.frame.dest == 0) apply_effects(request);
  endfunction

  // model updates from an answered node 0 access
  function automatic void apply_effects(ring_request request);
    logic [2:0]  kind;
    realtime     low, high;
    status_read  record;
    kind = request.response.kind;
    low  = request.sent_end_time;
    high = request.response_start_time;
    if (request.is_holding || request.is_start || request.is_swap)
      $display("BENCH: %s answered %s, carried out between %0.1f and %0.1f ns", request.label,
               kind_name(kind), low, high);
    if (request.is_pedestal) pedestal_outcome(request, kind == KIND_ACK, kind == KIND_NOT_EXEC);
    if (request.is_holding && kind == KIND_ACK) stale_history.change(low, high, 1'b1);
    if (request.is_status && kind == KIND_ACK) begin
      record = new();
      record.low  = low;
      record.high = high;
      record.data = request.response.data;
      status_reads.push_back(record);
      if (request.response.data[15:4] != 12'd0) fail("STATUS bits 15:4 not zero");
    end
    if (request.is_start) begin
      int busy;
      busy = busy_history.value_in(low, high);
      if (kind == KIND_ACK && busy == 1)
        fail($sformatf("%s: START accepted while busy", request.label));
      if (kind == KIND_ERROR && busy == 0)
        fail($sformatf("%s: START refused while not busy", request.label));
      if (kind == KIND_ACK) begin
        // the burst cannot start before the START is carried out
        if (request.start_config != null && request.start_config.started &&
            request.start_config.first_row_time < high)
          high = request.start_config.first_row_time;
        busy_history.change(low, high, 1'b1);
        stale_history.change(low, high, 1'b0);
        if (request.start_config != null) begin
          work_rows   = 16'(request.start_config.rows);
          work_frames = 16'(request.start_config.frames);
          work_ratio  = 16'(request.start_config.ratio);
          work_lat    = 16'(request.start_config.lat);
        end
      end else if (request.start_config != null) begin
        if (request.start_config.started)
          fail($sformatf("%s: START answered %s, but the burst ran", request.label, kind_name(kind)));
        request.start_config.revoked = 1'b1;
      end
    end
    if (request.is_swap && kind == KIND_ACK) begin
      if (swaps_seen != request.swaps_at_send) begin
        // the flip was seen in the data before the answer came back
        swap_history.change(low, last_flip_high, 1'b0);
      end else if (!swap_pending) begin
        swap_history.change(low, high, 1'b1);
        swap_pending = 1'b1;
      end
      if (swaps_seen == request.swaps_at_send && swap_deadline > 1.0e17) swap_deadline = high;
    end
  endfunction

  // A write goes to the shadow half at the moment the core carries it
  // out. When that moment may lie on either side of an rst_n, both
  // halves become uncertain.
  function automatic void pedestal_outcome(ring_request request, bit written, bit maybe);
    int q, c, g;
    int halves[$];
    q = request.quarter;
    c = request.column;
    g = request.gain;
    if (written) begin
      ped_state[q][1 - active_half][c][g] = 1;
      ped_value[q][1 - active_half][c][g] = request.value;
      return;
    end
    if (!maybe) return;
    halves.push_back(request.half);
    if (1 - active_half != request.half) halves.push_back(1 - active_half);
    foreach (halves[i]) begin
      int h;
      h = halves[i];
      if (ped_state[q][h][c][g] == 1) begin
        if (ped_value[q][h][c][g] != request.value) begin
          ped_state[q][h][c][g] = 2;
          ped_other[q][h][c][g] = request.value;
        end
      end else begin
        ped_state[q][h][c][g] = 0;
      end
    end
  endfunction

  // ring_rst_n: the ring abandons every access in progress
  always @(negedge ring_rst_n) begin
    if (bench_armed) ring_reset_flush();
  end

  function automatic void ring_reset_flush();
    realtime now;
    now = $realtime;
    ring_reset_time = now;
    rx_count = 0;
    foreach (host_outstanding[i]) begin
      host_outstanding[i].abandoned    = 1'b1;
      host_outstanding[i].abandon_time = now;
      if (host_outstanding[i].is_pedestal) begin
        if (host_outstanding[i].sent_end_time > 0.0 && host_outstanding[i].sent_end_time <= now)
          pedestal_outcome(host_outstanding[i], 1'b0, 1'b1);
      end
      host_abandoned.push_back(host_outstanding[i]);
    end
    host_outstanding.delete();
    stale_history.change(now, now + 3 * ring_period, 1'b0);
    lost_expected = 0;
  endfunction

  always @(posedge ring_rst_n) begin
    ring_release_cycle = ring_cycle;
  end

  // ===============================================================
  // Host requests
  // ===============================================================

  function automatic ring_request new_request(logic [2:0] kind, int dest, logic [15:0] address,
                                              logic [15:0] data, string label);
    ring_request request;
    request = new();
    request.frame = make_frame(kind, 1'b0, 4'(dest), 4'(HOST_NODE), 3'd0, address,
                               kind == KIND_WRITE ? data : 16'd0);
    request.label = label;
    request.allowed.push_back(KIND_ACK);
    return request;
  endfunction

  function automatic void queue_request(ring_request request);
    host_queue.push_back(request);
  endfunction

  // place a frame on ring_in starting at an exact clk_ring cycle
  function automatic void inject_request(ring_request request, longint start_cycle);
    tx_entry entry;
    int      tag;
    tag = request.no_response ? int'(request.frame.tag) : allocate_tag();
    if (tag < 0) fail("bench: no free ring tag");
    request.frame.tag   = 3'(tag);
    request.sent        = 1'b1;
    request.exact_cycle = start_cycle;
    entry = new();
    entry.frame   = request.frame;
    entry.exact   = start_cycle;
    entry.request = request;
    tx_queue.push_back(entry);
    if (!request.no_response) host_outstanding.push_back(request);
  endfunction

  task automatic wait_request(ring_request request);
    longint limit;
    limit = ring_cycle + 2000;
    while (!request.done && !request.abandoned && ring_cycle < limit) @(posedge clk_ring);
    if (!request.done && !request.abandoned)
      fail($sformatf("%s: no response within 2000 clk_ring cycles", request.label));
  endtask

  task automatic wait_host_idle();
    longint limit;
    limit = ring_cycle + 6000;
    while ((host_queue.size() > 0 || host_outstanding.size() > 0) && ring_cycle < limit)
      @(posedge clk_ring);
    if (host_queue.size() > 0 || host_outstanding.size() > 0) begin
      fail($sformatf("host still has %0d queued and %0d open requests",
                     host_queue.size(), host_outstanding.size()));
      foreach (host_outstanding[i]) $display("BENCH: open request %s", host_outstanding[i].label);
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [15:0] data, logic [2:0] expect_kind);
    ring_request request;
    request = new_request(KIND_WRITE, 0, address, data, $sformatf("write %04h=%04h", address, data));
    request.allowed = '{expect_kind};
    request.is_holding = (address >= ADDR_ROWS && address <= ADDR_LAT);
    queue_request(request);
    wait_request(request);
    if (request.done && request.response.kind == KIND_ACK) begin
      case (address)
        ADDR_ROWS:   hold_rows   = data;
        ADDR_FRAMES: hold_frames = data;
        ADDR_RATIO:  hold_ratio  = data;
        ADDR_LAT:    hold_lat    = data;
        default: ;
      endcase
    end
  endtask

  task automatic reg_read(logic [15:0] address, logic [2:0] expect_kind, logic [15:0] expect_data,
                          logic [15:0] mask);
    ring_request request;
    request = new_request(KIND_READ, 0, address, 16'd0, $sformatf("read %04h", address));
    request.allowed     = '{expect_kind};
    request.check_data  = 1'b1;
    request.expect_data = expect_data;
    request.data_mask   = mask;
    request.is_status   = (address == ADDR_STATUS);
    queue_request(request);
    wait_request(request);
  endtask

  function automatic ring_request status_request();
    ring_request request;
    request = new_request(KIND_READ, 0, ADDR_STATUS, 16'd0, "read STATUS");
    request.is_status = 1'b1;
    return request;
  endfunction

  // ===============================================================
  // Pedestals
  // ===============================================================

  function automatic ring_request pedestal_request(int quarter, int column, int gain, logic [11:0] value);
    ring_request request;
    request = new_request(KIND_WRITE, 0, pedestal_address(quarter, column, gain), {4'd0, value},
                          $sformatf("pedestal q%0d c%0d g%0d=%03h", quarter, column, gain, value));
    request.is_pedestal = 1'b1;
    request.quarter     = quarter;
    request.column      = column;
    request.gain        = gain;
    request.half        = 1 - active_half;
    request.value       = value;
    return request;
  endfunction

  // columns with known pedestals: both columns of a table word, spread over the groups
  int rich_quarter[$];
  int rich_column[$];

  function automatic void choose_rich_columns(int words_per_quarter);
    int pair;
    int conversion;
    rich_quarter.delete();
    rich_column.delete();
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < words_per_quarter; w++) begin
        pair       = (w + q) % 4;
        conversion = (w == 0) ? (q == 0 ? 0 : 31) : int'($urandom_range(0, 31));
        rich_quarter.push_back(q);
        rich_column.push_back(64 * pair + conversion);
        rich_quarter.push_back(q);
        rich_column.push_back(64 * pair + 32 + conversion);
      end
    end
  endfunction

  function automatic logic [11:0] random_pedestal();
    int choice;
    choice = int'($urandom_range(0, 9));
    if (choice == 0) return 12'h000;
    if (choice == 1) return 12'hFFF;
    if (choice < 6) return 12'($urandom_range(0, 600));
    return 12'($urandom);
  endfunction

  // write every rich column, both gains, into the shadow half
  task automatic load_pedestals();
    ring_request request;
    for (int i = 0; i < rich_column.size(); i++) begin
      for (int gain = 0; gain < 2; gain++) begin
        request = pedestal_request(rich_quarter[i], rich_column[i], gain, random_pedestal());
        queue_request(request);
      end
    end
    wait_host_idle();
  endtask

  task automatic request_swap(logic [2:0] expect_kind);
    ring_request request;
    request = new_request(KIND_WRITE, 0, ADDR_SWAP, 16'd1, "SWAP");
    request.allowed = '{expect_kind};
    request.is_swap = 1'b1;
    request.swaps_at_send = swaps_seen;
    swap_possible = 1'b1;
    queue_request(request);
    wait_request(request);
  endtask

  // ===============================================================
  // Bursts
  // ===============================================================

  function automatic burst_config expect_burst();
    burst_config config_now;
    config_now = new();
    config_now.serial = burst_serial++;
    config_now.rows   = clip_rows(hold_rows);
    config_now.frames = clip_frames(hold_frames);
    config_now.ratio  = clip_ratio(hold_ratio);
    config_now.lat    = clip_lat(hold_lat);
    config_now.seed   = int'($urandom);
    bursts.push_back(config_now);
    return config_now;
  endfunction

  function automatic ring_request start_request(bit may_start);
    ring_request request;
    request = new_request(KIND_WRITE, 0, ADDR_START, 16'd1, "START");
    request.is_start = 1'b1;
    if (may_start) begin
      request.start_config = expect_burst();
      request.allowed = '{KIND_ACK, KIND_ERROR};
    end else begin
      request.allowed = '{KIND_ERROR};
    end
    return request;
  endfunction

  task automatic configure(int rows, int frames, logic [15:0] ratio, int lat);
    logic [15:0] address[4];
    logic [15:0] value[4];
    ring_request request;
    address = '{ADDR_ROWS, ADDR_FRAMES, ADDR_RATIO, ADDR_LAT};
    value   = '{16'(rows), 16'(frames), ratio, 16'(lat)};
    for (int i = 0; i < 4; i++) begin
      request = new_request(KIND_WRITE, 0, address[i], value[i],
                            $sformatf("write %04h=%04h", address[i], value[i]));
      request.is_holding = 1'b1;
      queue_request(request);
    end
    hold_rows   = 16'(rows);
    hold_frames = 16'(frames);
    hold_ratio  = ratio;
    hold_lat    = 16'(lat);
    wait_host_idle();
  endtask

  // START without waiting for its answer
  task automatic launch_burst(output burst_config config_now);
    ring_request request;
    request = start_request(1'b1);
    request.allowed = '{KIND_ACK};
    config_now = request.start_config;
    queue_request(request);
  endtask

  // START that must be accepted; returns once it is answered
  task automatic start_burst(output burst_config config_now);
    ring_request request;
    request = start_request(1'b1);
    request.allowed = '{KIND_ACK};
    config_now = request.start_config;
    queue_request(request);
    wait_request(request);
  endtask

  task automatic wait_burst(burst_config config_now);
    realtime limit;
    limit = $realtime + 200_000.0 + config_now.rows * config_now.frames * 1200.0;
    while (!config_now.done && $realtime < limit) @(posedge clk_ring);
    if (!config_now.done)
      fail($sformatf("burst %0d (%0d frames of %0d rows) did not finish", config_now.serial,
                     config_now.frames, config_now.rows));
    wait_ring(3);
  endtask

  task automatic run_burst(int rows, int frames, logic [15:0] ratio, int lat);
    burst_config config_now;
    configure(rows, frames, ratio, lat);
    start_burst(config_now);
    wait_burst(config_now);
  endtask

  function automatic logic [15:0] random_ratio();
    int choice;
    choice = int'($urandom_range(0, 5));
    if (choice == 0) return 16'h0100;
    if (choice == 1) return 16'h0FFF;
    if (choice == 2) return 16'(12'($urandom_range(1, 31)));
    return 16'(12'($urandom));
  endfunction

  // ===============================================================
  // Resets
  // ===============================================================

  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_first_slot();
    longint limit;
    limit = ring_cycle + 200;
    wait_ring(2);
    while (last_slot_cycle < 0 && ring_cycle < limit) @(posedge clk_ring);
    if (last_slot_cycle < 0) fail("no ring slot after ring_rst_n");
  endtask

  // Each reset is pulsed twice before anything is judged. From a random
  // start an internal reset net may already be low, and a clear that
  // waits for its falling edge acts only on the second assertion.
  task automatic bring_up();
    #0.5;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #600;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #600;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #300;
    bench_armed = 1'b1;
    core_reset_flush();
    ring_reset_flush();
    if (array_ctl !== '0 || lane_data !== '0 || clk_word_out !== '0 || clk_col_out !== '0)
      fail("outputs not quiet during the first reset");
    #700;
    @(posedge clk_ring);
    #31;
    ring_rst_n = 1'b1;
    #143;
    rst_n = 1'b1;
    wait_first_slot();
    wait_ring(6);
  endtask

  // ===============================================================
  // Status reads, judged once the histories are complete
  // ===============================================================

  int status_checked = 0;

  function automatic void judge_status();
    int busy, pending, half, stale;
    foreach (status_reads[i]) begin
      busy    = busy_history.value_in(status_reads[i].low, status_reads[i].high);
      pending = swap_history.value_in(status_reads[i].low, status_reads[i].high);
      half    = half_history.value_in(status_reads[i].low, status_reads[i].high);
      stale   = stale_history.value_in(status_reads[i].low, status_reads[i].high);
      if (busy != 2 && status_reads[i].data[STATUS_BUSY] != busy)
        fail($sformatf("STATUS read at %0.3f..%0.3f ns: busy %0d, expected %0d", status_reads[i].low,
                       status_reads[i].high, status_reads[i].data[STATUS_BUSY], busy));
      if (pending != 2 && status_reads[i].data[STATUS_SWAP] != pending)
        fail($sformatf("STATUS read at %0.3f..%0.3f ns: swap_pending %0d, expected %0d", status_reads[i].low,
                       status_reads[i].high, status_reads[i].data[STATUS_SWAP], pending));
      if (half != 2 && status_reads[i].data[STATUS_HALF] != half)
        fail($sformatf("STATUS read at %0.3f..%0.3f ns: active_half %0d, expected %0d", status_reads[i].low,
                       status_reads[i].high, status_reads[i].data[STATUS_HALF], half));
      if (stale != 2 && status_reads[i].data[STATUS_STALE] != stale)
        fail($sformatf("STATUS read at %0.3f..%0.3f ns: stale %0d, expected %0d", status_reads[i].low,
                       status_reads[i].high, status_reads[i].data[STATUS_STALE], stale));
      if (busy != 2 || pending != 2 || half != 2 || stale != 2) status_checked++;
    end
    $display("BENCH: %0d STATUS reads, %0d judged", status_reads.size(), status_checked);
  endfunction

  task automatic final_checks();
    int unsettled;
    unsettled = 0;
    wait_host_idle();
    wait_ring(4);
    for (int q = 0; q < 4; q++) begin
      if (rows_pending[q].size() != 0)
        fail($sformatf("quarter %0d: %0d captured rows never sent", q, rows_pending[q].size()));
    end
    judge_status();
    foreach (ped_state[q, h, c, g]) begin
      if (ped_state[q][h][c][g] == 2) begin
        unsettled++;
        $display("BENCH: quarter %0d half %0d column %0d gain %0d still %03h or %03h", q, h, c, g,
                 ped_value[q][h][c][g], ped_other[q][h][c][g]);
      end
    end
    $display("BENCH: %0d pedestal words written across a reset never settled by the pixels", unsettled);
    for (int phase = 0; phase < PHASES; phase++)
      if (idle_words[phase] > 0)
        $display("BENCH: %0d lane words checked %s", idle_words[phase], phase_name(phase));
    $display("BENCH: %0d lane words checked during rst_n, %0d after its release, %0d quarters started, %0d lane words wrong",
             reset_words, release_words[0] + release_words[1] + release_words[2] + release_words[3],
             release_edges[0] + release_edges[1] + release_edges[2] + release_edges[3], idle_errors);
    $display("BENCH: %0d packet words equal to the idle word", lookalike_words);
    $display("BENCH: %0d pedestal handshakes checked at the partition ports, longest wait %0d cycles, %0d errors",
             handshake_count, handshake_wait_max, handshake_errors);
    if (handshake_errors > 0) fail($sformatf("%0d pedestal handshake errors", handshake_errors));
    $display("BENCH: %0d rows checked, %0d swaps seen, %0d word errors, least corner-turn margin %0d",
             rows_checked, swaps_seen, word_errors, margin_min);
  endtask

  // ===============================================================
  // Tests
  // ===============================================================

  // ---------------------------------------------------------------
  // Common test tasks
  // ---------------------------------------------------------------

  function automatic void expect_access(logic [2:0] kind, logic [15:0] address, logic [15:0] data,
                                        logic [2:0] expect_kind, logic [15:0] expect_data,
                                        logic [15:0] mask);
    ring_request request;
    request = new_request(kind, 0, address, data,
                          $sformatf("%s %04h", kind == KIND_WRITE ? "write" : "read", address));
    request.allowed     = '{expect_kind};
    request.check_data  = (kind == KIND_READ);
    request.expect_data = expect_data;
    request.data_mask   = mask;
    request.is_status   = (kind == KIND_READ && address == ADDR_STATUS);
    request.is_holding  = (kind == KIND_WRITE && address >= ADDR_ROWS && address <= ADDR_LAT);
    queue_request(request);
  endfunction

  task automatic wait_started(burst_config config_now);
    realtime limit;
    limit = $realtime + 200_000.0;
    while (!config_now.started && $realtime < limit) @(posedge clk_ring);
    if (!config_now.started) fail($sformatf("burst %0d did not start", config_now.serial));
  endtask

  task automatic read_working_copy();
    expect_access(KIND_READ, ADDR_WROWS, 0, KIND_ACK, work_rows, 16'hFFFF);
    expect_access(KIND_READ, ADDR_WFRAMES, 0, KIND_ACK, work_frames, 16'hFFFF);
    expect_access(KIND_READ, ADDR_WRATIO, 0, KIND_ACK, work_ratio, 16'hFFFF);
    expect_access(KIND_READ, ADDR_WLAT, 0, KIND_ACK, work_lat, 16'hFFFF);
    wait_host_idle();
  endtask

  task automatic queue_status();
    queue_request(status_request());
  endtask

  // clk_ring cycle in which a frame must start so that the master
  // samples its last bit at the first clk_ring edge after a time
  function automatic longint start_for_end(realtime when);
    return ring_cycle_at(when) - RING_FRAME_BITS;
  endfunction

  function automatic void figures();
    real ratio;
    real least;
    least = 1.0e9;
    for (int q = 0; q < 4; q++) begin
      ratio = (conversions_delivered[q] == 0) ? 0.0 :
              real'(samples_sent[q]) / real'(4 * conversions_delivered[q]);
      if (ratio < least) least = ratio;
    end
    $display("FIGURE samples_per_core_cycle %0.4f", least);
    $display("FIGURE row_latency_cycles %0d", row_latency_max);
    $display("FIGURE cycles %0d", core_cycle);
  endfunction

  // ---------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------

  task automatic test_workload();
    ring_request request;
    bring_up();
    expect_access(KIND_READ, ADDR_ID, 0, KIND_ACK, ID_VALUE, 16'hFFFF);
    choose_rich_columns(2);
    load_pedestals();
    request_swap(KIND_ACK);
    request = pedestal_request(1, rich_column[4], 0, 12'h5A5);
    request.allowed = '{KIND_ERROR};
    queue_request(request);
    queue_status();
    wait_host_idle();
    run_burst(4, 3, random_ratio(), 4);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(3, 2, random_ratio(), 9);
    queue_status();
    read_working_copy();
    figures();
  endtask

  // ---------------------------------------------------------------
  // Odd rows per frame, limits of the working copy
  // ---------------------------------------------------------------

  task automatic test_rows();
    bring_up();
    choose_rich_columns(2);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(5, 3, random_ratio(), 2);
    run_burst(1, 3, random_ratio(), 15);
    run_burst(0, 0, 16'h0000, 1);
    read_working_copy();
    run_burst(3, 2, 16'h0FFF, 3);
    run_burst(7, 1, random_ratio(), 5);
    expect_access(KIND_WRITE, ADDR_ROWS, 16'd1500, KIND_ACK, 0, 0);
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, 16'd1500, 16'h07FF);
    expect_access(KIND_READ, ADDR_FRAMES, 0, KIND_ACK, hold_frames, 16'hFFFF);
    expect_access(KIND_READ, ADDR_LAT, 0, KIND_ACK, hold_lat, 16'h000F);
    queue_status();
    wait_host_idle();
  endtask

  // ---------------------------------------------------------------
  // Configuration written during bursts, START while busy
  // ---------------------------------------------------------------

  task automatic test_config();
    burst_config first, second, third;
    ring_request tail_start, after_first, after_second, tail_status, late_start;
    realtime     last_row, tail_end;

    bring_up();
    choose_rich_columns(2);
    load_pedestals();
    request_swap(KIND_ACK);

    // first burst: ROWS and FRAMES written while it runs
    configure(8, 8, random_ratio(), 15);
    launch_burst(first);
    wait_started(first);
    expect_access(KIND_WRITE, ADDR_ROWS, 16'd7, KIND_ACK, 0, 0);
    expect_access(KIND_WRITE, ADDR_FRAMES, 16'd5, KIND_ACK, 0, 0);
    late_start = start_request(1'b0);
    late_start.label = "START during the burst";
    queue_request(late_start);
    queue_status();
    expect_access(KIND_READ, ADDR_WROWS, 0, KIND_ACK, 16'd8, 16'hFFFF);
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, 16'd7, 16'hFFFF);
    hold_rows   = 16'd7;
    hold_frames = 16'd5;

    // START between the end of the sequence and the last CRC word
    last_row = first.first_row_time + (first.rows * first.frames - 1) * 136 * core_period;
    tail_end = last_row + (4 * first.lat + 274) * core_period;
    tail_start = start_request(1'b0);
    tail_start.label = "START in the tail of the burst";
    inject_request(tail_start, start_for_end(last_row + 180 * core_period));
    after_first = start_request(1'b1);
    after_first.allowed = '{KIND_ACK};
    after_first.label = "START after the burst";
    second = after_first.start_config;
    inject_request(after_first, start_for_end(tail_end + 5400.0));

    // second burst: RATIO and LAT written while it runs, next START
    // right after its last CRC word
    wait_request(tail_start);
    wait_started(second);
    if (!tail_start.done || tail_start.response.kind != KIND_ERROR)
      fail("START in the tail of the burst was not refused");
    else
      $display("BENCH: START %0.1f ns before the last CRC word refused", first.last_crc_time - tail_start.sent_end_time);
    expect_access(KIND_WRITE, ADDR_RATIO, 16'h0345, KIND_ACK, 0, 0);
    expect_access(KIND_WRITE, ADDR_LAT, 16'd5, KIND_ACK, 0, 0);
    queue_status();
    hold_ratio = 16'h0345;
    hold_lat   = 16'd5;
    last_row = second.first_row_time + (second.rows * second.frames - 1) * 136 * core_period;
    tail_end = last_row + (4 * second.lat + 274) * core_period;
    after_second = start_request(1'b1);
    after_second.allowed = '{KIND_ACK};
    after_second.label = "START right after the last CRC word";
    third = after_second.start_config;
    inject_request(after_second, start_for_end(tail_end + 2 * ring_period));

    // third burst: STATUS read between the sequence end and the last CRC
    wait_started(third);
    $display("BENCH: START %0.1f ns after the last CRC word accepted", after_second.sent_end_time - second.last_crc_time);
    last_row = third.first_row_time + (third.rows * third.frames - 1) * 136 * core_period;
    tail_status = status_request();
    tail_status.label = "STATUS in the tail of the burst";
    inject_request(tail_status, start_for_end(last_row + 170 * core_period));
    expect_access(KIND_WRITE, ADDR_RATIO, 16'h0011, KIND_ACK, 0, 0);
    hold_ratio = 16'h0011;
    wait_burst(third);
    wait_host_idle();
    if (tail_status.done && tail_status.response.data[STATUS_BUSY] !== 1'b1)
      fail("STATUS in the tail of the burst shows busy 0");
    read_working_copy();
    queue_status();
    wait_host_idle();
  endtask

  // ---------------------------------------------------------------
  // Pedestal swap
  // ---------------------------------------------------------------

  task automatic test_swap();
    ring_request request;
    burst_config config_now;
    realtime     boundary;
    int          target;
    int          flips_before;

    bring_up();
    choose_rich_columns(2);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(1, 1, random_ratio(), 4);
    load_pedestals();

    // writes refused while a swap waits for the next burst
    request_swap(KIND_ACK);
    queue_status();
    for (int i = 0; i < 4; i++) begin
      request = pedestal_request(rich_quarter[2 * i + 1], rich_column[2 * i + 1], i % 2, 12'hABC);
      request.allowed = '{KIND_ERROR};
      queue_request(request);
    end
    wait_host_idle();
    request_swap(KIND_ACK);
    queue_status();
    wait_host_idle();
    flips_before = swaps_seen;
    run_burst(2, 2, random_ratio(), 6);
    if (swaps_seen != flips_before + 1)
      fail($sformatf("%0d pedestal flips for two SWAP requests, expected 1", swaps_seen - flips_before));
    queue_status();
    wait_host_idle();

    // SWAP around frame boundaries: one row per frame, the request lands
    // at seven phases of clk_ring against the row and three clk_ring cycles
    for (int i = 0; i < 21; i++) begin
      target = 6 + (i % 7);
      configure(1, target + 3, random_ratio(), 4);
      launch_burst(config_now);
      wait_started(config_now);
      boundary = config_now.first_row_time + target * 136 * core_period;
      request = new_request(KIND_WRITE, 0, ADDR_SWAP, 16'd1, $sformatf("SWAP near frame %0d", target));
      request.is_swap = 1'b1;
      request.swaps_at_send = swaps_seen;
      swap_possible = 1'b1;
      flips_before = swaps_seen;
      inject_request(request, start_for_end(boundary - (3 + i / 7) * ring_period));
      wait_burst(config_now);
      wait_host_idle();
      $display("BENCH: SWAP %0.1f ns before the row start of frame %0d (at the pins)",
               boundary - request.sent_end_time, target);
      if (swaps_seen != flips_before + 1)
        fail($sformatf("SWAP near frame %0d: %0d flips", target, swaps_seen - flips_before));
    end
    queue_status();
    wait_host_idle();
  endtask

  // ---------------------------------------------------------------
  // Ring reset
  // ---------------------------------------------------------------

  task automatic test_ring_reset();
    ring_request request;
    ring_request first_after;
    burst_config config_now;
    longint      start;
    longint      release_cycle;
    int          target;
    int          gain;

    bring_up();
    choose_rich_columns(2);
    load_pedestals();

    // ring_rst_n in each clk_ring cycle of a pedestal write
    for (int d = -2; d < 12; d++) begin
      target = 2 * ((d + 2) % 8);
      gain   = ((d + 2) / 8) % 2;
      wait_host_idle();
      start = ring_cycle + 3;
      request = pedestal_request(rich_quarter[target], rich_column[target], gain,
                                 ped_value[rich_quarter[target]][1 - active_half][rich_column[target]][gain] ^ 12'h5A1);
      request.allowed = '{KIND_ACK};
      inject_request(request, start);
      wait_ring_until(start + RING_FRAME_BITS + d);
      #37;
      pulse_ring_reset(200.0);
      release_cycle = ring_cycle;

      // a holding write in the first clk_ring cycle after the release
      first_after = new_request(KIND_WRITE, 0, ADDR_ROWS, 16'(20 + d), "ROWS right after ring_rst_n");
      first_after.is_holding = 1'b1;
      inject_request(first_after, release_cycle + 1);
      wait_request(first_after);
      hold_rows = 16'(20 + d);
      hold_frames = RESET_FRAMES;
      hold_ratio  = RESET_RATIO;
      hold_lat    = RESET_LAT;
      if (d == -2) begin
        expect_access(KIND_READ, ADDR_FRAMES, 0, KIND_ACK, RESET_FRAMES, 16'hFFFF);
        expect_access(KIND_READ, ADDR_RATIO, 0, KIND_ACK, RESET_RATIO, 16'hFFFF);
        expect_access(KIND_READ, ADDR_LAT, 0, KIND_ACK, RESET_LAT, 16'hFFFF);
        expect_access(KIND_READ, ADDR_LOST, 0, KIND_ACK, 16'd0, 16'hFFFF);
      end
      expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, hold_rows, 16'hFFFF);

      // the handshake works again: write the other column of the word
      request = pedestal_request(rich_quarter[target + 1], rich_column[target + 1], gain,
                                 random_pedestal());
      queue_request(request);
      wait_host_idle();
    end

    // check the written words through the pixels
    request_swap(KIND_ACK);
    run_burst(2, 2, random_ratio(), 4);

    // ring_rst_n while a burst runs and reads are in flight
    configure(4, 3, random_ratio(), 7);
    start_burst(config_now);
    wait_started(config_now);
    queue_status();
    queue_status();
    wait_ring(90);
    pulse_ring_reset(200.0);
    hold_rows = RESET_ROWS;
    hold_frames = RESET_FRAMES;
    hold_ratio  = RESET_RATIO;
    hold_lat    = RESET_LAT;
    foreach (host_queue[i]) host_queue[i].allowed = '{KIND_ACK};
    queue_status();
    wait_burst(config_now);
    wait_host_idle();
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, RESET_ROWS, 16'hFFFF);
    queue_status();
    read_working_copy();
  endtask

  // ---------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------

  task automatic core_transfer_case(int d, int kind);
    ring_request request;
    longint      start;
    wait_host_idle();
    start = ring_cycle + 3;
    case (kind)
      0: begin
        request = pedestal_request(rich_quarter[(d + 1) % 16], rich_column[(d + 1) % 16],
                                   (d + 1) % 2, random_pedestal());
        request.allowed = '{KIND_ACK, KIND_NOT_EXEC};
      end
      1: begin
        request = start_request(1'b1);
        request.allowed = '{KIND_ACK, KIND_NOT_EXEC};
      end
      default: begin
        request = new_request(KIND_READ, 0, ADDR_WROWS, 16'd0, "WROWS across rst_n");
        request.allowed = '{KIND_ACK, KIND_NOT_EXEC};
        request.check_data  = 1'b1;
        request.expect_data = work_rows;
      end
    endcase
    request.label = $sformatf("%s, rst_n %0d clk_ring cycles after its last bit", request.label, d);
    inject_request(request, start);
    wait_ring_until(start + RING_FRAME_BITS + d);
    #41;
    pulse_core_reset(400.0);
    wait_request(request);
    $display("BENCH: %s answered %s", request.label,
             request.done ? kind_name(request.response.kind) : "nothing");
    wait_ring(8);
    queue_status();
    wait_host_idle();
  endtask

  task automatic test_core_reset();
    burst_config config_now;
    ring_request request;
    ring_request passing;
    longint      release_cycle;

    bring_up();

    // rst_n asserted in each of the four clk_core cycles of a clk_col
    // period; the forwarded-clock monitor fails on any shortened phase
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge clk_col_out[0]);
      repeat (phase) #(core_period);
      #(core_period / 4.0);
      pulse_core_reset(400.0);
      wait_core(20);
    end

    choose_rich_columns(2);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(2, 1, random_ratio(), 4);
    load_pedestals();

    // rst_n alone in the middle of a burst, with ring traffic going on
    configure(4, 3, random_ratio(), 6);
    start_burst(config_now);
    wait_started(config_now);
    wait_core(5 * 136 + 37);
    passing = new_request(KIND_WRITE, 1, 16'h0042, 16'h1234, "write to node 1 across rst_n");
    queue_request(passing);
    expect_access(KIND_WRITE, ADDR_ROWS, 16'd9, KIND_ACK, 0, 0);
    hold_rows = 16'd9;
    pulse_core_reset(400.0);
    wait_host_idle();
    if (node_seen[1] == 0 || !node_lap[1]) fail("frame for node 1 did not pass with lap set");
    wait_ring(6);
    queue_status();
    read_working_copy();
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, 16'd9, 16'hFFFF);
    wait_host_idle();

    // active half is 0 again: the next burst uses half 0
    run_burst(2, 1, random_ratio(), 4);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(2, 2, random_ratio(), 4);

    // access in the first clk_ring cycle after rst_n ends
    for (int i = 0; i < 2; i++) begin
      longint  fall_cycle;
      realtime release_time;
      wait_host_idle();
      fall_cycle   = ring_cycle + 60;
      release_time = ring_time_of(fall_cycle) + 41.0 + 400.0;
      release_cycle = ring_cycle_at(release_time);
      if (i == 0) begin
        request = status_request();
        request.label = "STATUS right after rst_n";
        request.allowed = '{KIND_NOT_EXEC, KIND_ACK};
      end else begin
        request = new_request(KIND_READ, 0, ADDR_ROWS, 16'd0, "ROWS right after rst_n");
        request.check_data = 1'b1;
        request.expect_data = hold_rows;
      end
      inject_request(request, release_cycle - (RING_FRAME_BITS - 1));
      wait_ring_until(fall_cycle);
      #41;
      pulse_core_reset(400.0);
      wait_request(request);
      $display("BENCH: %s: rst_n released at %0.1f ns, last bit sampled at %0.1f ns, answered %s",
               request.label, release_time, request.sent_end_time,
               request.done ? kind_name(request.response.kind) : "nothing");
      wait_ring(10);
      queue_status();
      wait_host_idle();
    end

    // rst_n in each clk_ring cycle of a core access
    configure(3, 1, random_ratio(), 4);
    run_burst(3, 1, hold_ratio, 4);
    for (int d = -1; d < 11; d++) core_transfer_case(d, 0);
    for (int d = 0; d < 7; d += 3) core_transfer_case(d, 1);
    for (int d = 1; d < 8; d += 3) begin
      run_burst(3, 1, hold_ratio, 4);
      core_transfer_case(d, 2);
    end

    // the pedestal words written across the resets, checked through the pixels
    request_swap(KIND_ACK);
    run_burst(3, 2, random_ratio(), 4);
  endtask

  // ---------------------------------------------------------------
  // Both resets together
  // ---------------------------------------------------------------

  task automatic both_resets();
    fork
      pulse_core_reset(400.0);
      pulse_ring_reset(200.0);
    join
    hold_rows   = RESET_ROWS;
    hold_frames = RESET_FRAMES;
    hold_ratio  = RESET_RATIO;
    hold_lat    = RESET_LAT;
  endtask

  task automatic test_both_resets();
    burst_config config_now;
    ring_request request;
    longint      start;
    longint      release_cycle;

    bring_up();
    choose_rich_columns(2);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(2, 1, random_ratio(), 4);

    // both resets during a burst with pedestal writes under way
    configure(4, 3, random_ratio(), 5);
    start_burst(config_now);
    wait_started(config_now);
    load_pedestals_async();
    wait_core(4 * 136 + 91);
    fork
      pulse_core_reset(400.0);
    join_none
    #0;
    pulse_ring_reset(200.0);
    release_cycle = ring_cycle;
    request = new_request(KIND_WRITE, 0, ADDR_FRAMES, 16'd2, "FRAMES right after both resets");
    request.is_holding = 1'b1;
    inject_request(request, release_cycle + 1);
    #250;
    hold_rows   = RESET_ROWS;
    hold_frames = 16'd2;
    hold_ratio  = RESET_RATIO;
    hold_lat    = RESET_LAT;
    foreach (host_queue[i]) host_queue[i].allowed = '{KIND_ACK, KIND_ERROR, KIND_NOT_EXEC};
    wait_host_idle();
    wait_ring(6);
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, RESET_ROWS, 16'hFFFF);
    expect_access(KIND_READ, ADDR_FRAMES, 0, KIND_ACK, 16'd2, 16'hFFFF);
    expect_access(KIND_READ, ADDR_LOST, 0, KIND_ACK, 16'd0, 16'hFFFF);
    queue_status();
    read_working_copy();

    // both resets in each clk_ring cycle of a pedestal write
    for (int d = -1; d < 9; d++) begin
      wait_host_idle();
      start = ring_cycle + 3;
      request = pedestal_request(rich_quarter[d + 5], rich_column[d + 5], (d + 1) % 2,
                                 random_pedestal());
      request.allowed = '{KIND_ACK, KIND_NOT_EXEC};
      inject_request(request, start);
      wait_ring_until(start + RING_FRAME_BITS + d);
      #29;
      both_resets();
      wait_ring(8);
      queue_status();
      wait_host_idle();
    end

    // test_mode while both resets are held
    test_mode_resets();
    wait_ring(8);
    queue_status();
    wait_host_idle();

    // recovery: the words written across the resets, then a reload
    request_swap(KIND_ACK);
    run_burst(3, 2, random_ratio(), 4);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(3, 2, random_ratio(), 4);
  endtask

  // With test_mode high every forwarded clock is clk_core itself, also
  // with the dividers held in reset.
  task automatic test_mode_resets();
    int wrong;
    wrong = 0;
    @(negedge clk_core);
    fork
      pulse_core_reset(600.0);
      pulse_ring_reset(600.0);
      begin
        #100;
        @(negedge clk_core);
        test_mode = 1'b1;
        for (int i = 0; i < 16; i++) begin
          @(posedge clk_core);
          #(core_period / 4.0);
          if (clk_word_out !== 4'hF || clk_col_out !== 4'hF) wrong++;
          @(negedge clk_core);
          #(core_period / 4.0);
          if (clk_word_out !== 4'h0 || clk_col_out !== 4'h0) wrong++;
        end
        if (ring_out !== 1'b0) fail("ring_out not 0 in test_mode during ring_rst_n");
        test_mode = 1'b0;
      end
    join
    if (wrong > 0)
      fail($sformatf("test_mode: forwarded clocks missed clk_core in %0d of 32 phases", wrong));
    hold_rows   = RESET_ROWS;
    hold_frames = RESET_FRAMES;
    hold_ratio  = RESET_RATIO;
    hold_lat    = RESET_LAT;
  endtask

  task automatic load_pedestals_async();
    for (int i = 0; i < 4; i++) begin
      ring_request request;
      request = pedestal_request(rich_quarter[i], rich_column[i], i % 2, random_pedestal());
      request.allowed = '{KIND_ACK, KIND_NOT_EXEC, KIND_ERROR};
      queue_request(request);
    end
  endtask

  // ---------------------------------------------------------------
  // Ring loop and register map
  // ---------------------------------------------------------------

  int absent_sent = 0;

  function automatic ring_request loose_frame(logic [2:0] kind, logic lap, int dest, logic [15:0] address,
                                              logic [15:0] data, string label);
    ring_request request;
    request = new_request(kind, dest, address, data, label);
    request.frame.lap = lap;
    request.frame.data = data;
    request.frame.tag = 3'd7;
    request.no_response = 1'b1;
    return request;
  endfunction

  task automatic test_ring_loop();
    ring_request request;
    burst_config config_now;
    longint      start;
    int          passes_before;

    bring_up();
    expect_access(KIND_READ, ADDR_ID, 0, KIND_ACK, ID_VALUE, 16'hFFFF);
    expect_access(KIND_READ, ADDR_LOST, 0, KIND_ACK, 16'd0, 16'hFFFF);

    // frames for the other nodes pass the master with lap set
    request = new_request(KIND_WRITE, 1, 16'h0042, 16'h1234, "write to node 1");
    queue_request(request);
    request = new_request(KIND_READ, 3, 16'h0043, 16'd0, "read of node 3");
    request.check_data = 1'b1;
    request.expect_data = 16'd0;
    queue_request(request);
    wait_host_idle();
    if (node_seen[1] != 1 || !node_lap[1]) fail("node 1 did not get its frame with lap set");
    if (node_seen[3] != 1 || node_lap[3]) fail("node 3 did not get its frame");

    // frames the master removes and counts
    queue_request(loose_frame(KIND_WRITE, 1'b0, ABSENT_NODE, 16'h0001, 16'h0077, "write to an absent node"));
    absent_sent++;
    queue_request(loose_frame(KIND_WRITE, 1'b1, 0, ADDR_ROWS, 16'h0077, "node 0 write that went round"));
    queue_request(loose_frame(KIND_ACK, 1'b0, 0, ADDR_ROWS, 16'h0077, "ACK sent to node 0"));
    queue_request(loose_frame(KIND_ERROR, 1'b0, 0, ADDR_ROWS, 16'h0000, "ERROR sent to node 0"));
    wait_host_idle();
    wait_ring(4 * RING_SLOT_CYCLES);
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, RESET_ROWS, 16'hFFFF);
    expect_access(KIND_READ, ADDR_LOST, 0, KIND_ACK, 16'(lost_expected + absent_sent), 16'hFFFF);
    wait_host_idle();
    if (absent_passes != 1) fail($sformatf("frame for an absent node passed %0d times", absent_passes));

    // frames arriving faster than slots: each is counted once
    passes_before = absent_passes;
    start = ring_cycle + 4;
    for (int i = 0; i < 14; i++) begin
      request = loose_frame(KIND_READ, 1'b0, ABSENT_NODE, 16'(i), 16'd0, "burst of frames");
      inject_request(request, start + i * (RING_FRAME_BITS + 1));
      absent_sent++;
    end
    wait_ring(24 * RING_SLOT_CYCLES);
    expect_access(KIND_READ, ADDR_LOST, 0, KIND_ACK, 16'(lost_expected + absent_sent), 16'hFFFF);
    wait_host_idle();
    $display("BENCH: %0d of 14 frames passed the master, %0d removed with the queue full",
             absent_passes - passes_before, 14 - (absent_passes - passes_before));
    if (absent_passes - passes_before == 14) fail("queue never full with 14 frames 49 cycles apart");

    // register map: refused and unknown accesses
    expect_access(KIND_WRITE, ADDR_ID, 16'h1111, KIND_ERROR, 0, 0);
    expect_access(KIND_WRITE, ADDR_LOST, 16'h1111, KIND_ERROR, 0, 0);
    expect_access(KIND_READ, ADDR_START, 0, KIND_ERROR, 0, 0);
    expect_access(KIND_READ, ADDR_SWAP, 0, KIND_ERROR, 0, 0);
    expect_access(KIND_WRITE, ADDR_STATUS, 16'h0001, KIND_ERROR, 0, 0);
    expect_access(KIND_WRITE, ADDR_WROWS, 16'h0002, KIND_ERROR, 0, 0);
    expect_access(KIND_READ, ADDR_PED + 16'd5, 0, KIND_ERROR, 0, 0);
    expect_access(KIND_READ, 16'h0005, 0, KIND_ERROR, 0, 0);
    expect_access(KIND_WRITE, 16'h0030, 16'h0001, KIND_ERROR, 0, 0);
    expect_access(KIND_READ, 16'h1800, 0, KIND_ERROR, 0, 0);
    expect_access(KIND_WRITE, 16'hFFFF, 16'h0001, KIND_ERROR, 0, 0);
    expect_access(KIND_READ, ADDR_FRAME, 0, KIND_ACK, 16'd0, 16'hFFFF);
    expect_access(KIND_READ, ADDR_ROW, 0, KIND_ACK, 16'd0, 16'hFFFF);
    queue_status();
    wait_host_idle();

    // every holding register reads back what was written
    expect_access(KIND_WRITE, ADDR_ROWS, 16'd2, KIND_ACK, 0, 0);
    expect_access(KIND_WRITE, ADDR_FRAMES, 16'd1, KIND_ACK, 0, 0);
    expect_access(KIND_WRITE, ADDR_RATIO, 16'h0ABC, KIND_ACK, 0, 0);
    expect_access(KIND_WRITE, ADDR_LAT, 16'd3, KIND_ACK, 0, 0);
    hold_rows = 16'd2;
    hold_frames = 16'd1;
    hold_ratio = 16'h0ABC;
    hold_lat = 16'd3;
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, 16'd2, 16'hFFFF);
    expect_access(KIND_READ, ADDR_FRAMES, 0, KIND_ACK, 16'd1, 16'hFFFF);
    expect_access(KIND_READ, ADDR_RATIO, 0, KIND_ACK, 16'h0ABC, 16'hFFFF);
    expect_access(KIND_READ, ADDR_LAT, 0, KIND_ACK, 16'd3, 16'hFFFF);
    queue_status();
    wait_host_idle();

    // traffic whose address ends like FRAMES leaves the holding registers alone
    expect_access(KIND_READ, ADDR_WFRAMES, 0, KIND_ACK, work_frames, 16'hFFFF);
    expect_access(KIND_READ, ADDR_ROW, 0, KIND_ACK, 16'd0, 16'hFFFF);
    request = new_request(KIND_WRITE, 1, 16'h0042, 16'h1234, "write to node 1 after FRAMES");
    queue_request(request);
    wait_host_idle();
    expect_access(KIND_READ, ADDR_ROWS, 0, KIND_ACK, 16'd2, 16'hFFFF);
    expect_access(KIND_READ, ADDR_FRAMES, 0, KIND_ACK, 16'd1, 16'hFFFF);
    wait_host_idle();

    // one START gives exactly one burst
    start_burst(config_now);
    wait_burst(config_now);
    queue_status();
    read_working_copy();
    wait_ring(3 * RING_SLOT_CYCLES);
  endtask

  // ---------------------------------------------------------------
  // Idle word outside packets and around rst_n
  // ---------------------------------------------------------------

  task automatic load_lookalike_pedestals();
    ring_request request;
    for (int q = 0; q < 4; q++) begin
      for (int column = 0; column < 256; column++) begin
        if (!lookalike_column(column)) continue;
        for (int gain = 0; gain < 2; gain++) begin
          request = pedestal_request(q, column, gain, 12'($urandom_range(0, 600)));
          queue_request(request);
        end
      end
    end
    wait_host_idle();
  endtask

  task automatic test_idle_word();
    burst_config config_now;
    int          rows_before;
    longint      reset_before;
    longint      release_before;

    bring_up();
    idle_phase = PHASE_FIRST;
    load_lookalike_pedestals();
    request_swap(KIND_ACK);

    // pixel words 1 and 64 of every lane equal the idle word
    configure(3, 2, 16'(LOOKALIKE_RATIO), 4);
    launch_burst(config_now);
    lookalike_burst = config_now.serial;
    wait_burst(config_now);
    idle_phase = PHASE_BETWEEN;
    wait_ring(20);
    run_burst(2, 1, random_ratio(), 7);

    // rst_n in the middle of the third packet of a burst of eight
    configure(4, 2, random_ratio(), 5);
    rows_before = rows_checked;
    launch_burst(config_now);
    while (rows_checked < rows_before + 2 || monitor_word < PACKET_WORDS / 2) @(posedge clk_core);
    #(core_period / 3.0);
    $display("BENCH: rst_n at word %0d of packet %0d of burst %0d", monitor_word, rows_checked - rows_before + 1,
             config_now.serial);
    reset_before   = reset_words;
    release_before = release_words[0];
    idle_phase     = PHASE_RESET;
    pulse_core_reset(400.0);
    wait_ring(6);
    if (reset_words == reset_before || release_words[0] == release_before)
      fail("lanes not sampled during and after the rst_n in the burst");
    queue_status();
    wait_host_idle();
    run_burst(2, 1, random_ratio(), 4);
    idle_phase = PHASE_AFTER;
    wait_ring(20);

    for (int phase = PHASE_GAP; phase < PHASES; phase++)
      if (idle_words[phase] == 0) fail($sformatf("no lane word checked %s", phase_name(phase)));
    for (int q = 0; q < 4; q++) begin
      if (release_edges[q] != 2)
        fail($sformatf("quarter %0d: %0d first clk_word_out edges after rst_n, expected 2", q,
                       release_edges[q]));
      if (release_words[q] == 0)
        fail($sformatf("quarter %0d: lanes not sampled between rst_n release and clk_word_out", q));
    end
    if (lookalike_words < 2 * 16 * 6)
      fail($sformatf("%0d packet words equal to the idle word, expected at least %0d", lookalike_words,
                     2 * 16 * 6));
  endtask

  // ---------------------------------------------------------------
  // Partition at its own ports
  // ---------------------------------------------------------------

  // The partition bench drives a partition of its own while the top
  // idles after its reset. It reaches cases the top never makes: a
  // stalled framer, request inputs that change after ped_req is seen,
  // and a core reset during a handshake or with rows in flight.
  task automatic test_partition();
    bring_up();
    wait (partition_check.done);
    if (partition_check.errors > 0)
      fail($sformatf("partition bench: %0d errors", partition_check.errors));
  endtask

  // ---------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "rows":        test_rows();
      "config":      test_config();
      "swap":        test_swap();
      "ring_reset":  test_ring_reset();
      "core_reset":  test_core_reset();
      "both_resets": test_both_resets();
      "ring_loop":   test_ring_loop();
      "idle_word":   test_idle_word();
      "partition_workload", "partition_stall", "partition_reset": test_partition();
      "model":       bring_up();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    bad_model = $test$plusargs("bad_model");
    void'($urandom(seed));
    for (int q = 0; q < 4; q++) begin
      in_burst[q] = 1'b0;
      burst_taken[q] = 0;
      col_cycle[q] = 0;
      row_serial[q] = 0;
      conversions_delivered[q] = 0;
      samples_sent[q] = 0;
      control_errors[q] = 0;
      driven_record[q] = null;
      for (int s = 0; s < 16; s++) due_record[q][s] = null;
    end
    for (int b = 0; b < 8; b++) clock_change[b] = 0.0;
    for (int q = 0; q < 4; q++) begin
      word_clock_seen[q]  = 1'b0;
      word_clock_noted[q] = 1'b0;
      release_words[q]    = 0;
      release_edges[q]    = 0;
    end
    for (int phase = 0; phase < PHASES; phase++) idle_words[phase] = 0;
    for (int kind = 0; kind < WRONG_KINDS; kind++) wrong_shown[kind] = 0;
    foreach (ped_state[q, h, c, g]) ped_state[q][h][c][g] = 0;

    failures = self_check(bad_model);
    if (failures != 0) fail($sformatf("reference model self-check: %0d failures", failures));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    $display("BENCH: test %s, seed %0d, clk_core %0.4f ns, clk_ring %0.3f ns", test_name, seed,
             core_period, ring_period);
    run_test(test_name);
    final_checks();
    finish_bench();
  end

  // ===============================================================
  // Partition bench
  // ===============================================================

  roc_partition_check_tb partition_check ();

endmodule

// ---------------------------------------------------------------
// Partition driven at its own ports, for the partition_* tests
// ---------------------------------------------------------------

module roc_partition_check_tb;

  import roc_model_pkg::*;

  localparam int LANES    = 4;
  localparam bit EMBEDDED = 1'b1;

  `include "tb/roc_partition_bench.svh"

  roc_partition dut (
    .clk_core        (clk_core),
    .clk_word        (clk_word),
    .clk_col         (clk_col),
    .rst_n           (rst_n),
    .adc_high        (adc_high),
    .adc_low         (adc_low),
    .adc_flag        (adc_flag),
    .seq_valid       (seq_valid),
    .seq_row_first   (seq_row_first),
    .seq_burst_first (seq_burst_first),
    .seq_swap        (seq_swap),
    .row_ready       (row_ready),
    .row_start       (row_start),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .ped_req         (ped_req),
    .ped_column      (ped_column),
    .ped_gain        (ped_gain),
    .ped_data        (ped_data),
    .ped_ack         (ped_ack),
    .ped_half        (ped_half),
    .cfg_ratio       (cfg_ratio),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out)
  );

endmodule
