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
  real     ring_phase    = 30.0;
  real     ring_in_delay = 40.0;
  string   test_name     = "workload";
  int      seed          = 1;
  bit      bad_model     = 1'b0;
  bit      plant_late    = 1'b0;
  string   plant_window  = "";
  bit      trace_crossings = 1'b0;
  int      ring_delay    = 3;
  int      host_window   = 2;
  real     watchdog_us   = 4000.0;
  // cycles from the queued READ of LOST to the next slot in lost_order
  int      lost_gap      = 54;

  // Pin timing, for netlists with delays. The insertion delays and
  // reset paths come from static timing for each corner.
  bit      pin_timing    = 1'b0;
  real     core_sync_ns  = 0.0;
  real     core_reset_ns = 0.0;
  real     ring_sync_ns  = 0.0;
  real     ring_reset_ns = 0.0;
  // set while a reset sweep moves rst_n off the quarter-period grid
  bit      sweep_release = 1'b0;

  bit      bench_armed   = 1'b0;
  int      error_count   = 0;
  longint  ring_cycle    = 0;
  longint  core_cycle    = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("BENCH ERROR: t=%0.3f ns %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (partition_check.idling && partition_check.errors > 0)
      fail($sformatf("idle partition at its own ports: %0d errors", partition_check.errors));
    print_phases();
    if (pin_timing) print_windows();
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

  // clk_core runs in segments of one period each. A segment starts at a
  // falling edge of the one before, so its edges lie at start + k * period / 2.
  realtime core_segment_start[$];
  real     core_segment_period[$];
  bit      clocks_ready = 1'b0;

  // clk_ring is detuned from 100 ns by 0.2% to 0.8% and its first edge
  // drawn across a clk_core period, both from the seed, so that its
  // edges sweep the clk_core cycle in every run.
  function automatic void setup_clocks();
    logic [31:0] draw;
    real         detune;
    void'($value$plusargs("period_ns=%f", core_period));
    draw        = mix32(32'(seed) ^ 32'h52494E47);
    detune      = 0.002 + 0.006 * real'(draw[15:0]) / 65536.0;
    ring_period = 100.0 * (draw[31] ? 1.0 + detune : 1.0 - detune);
    ring_phase  = 30.0 + core_period * real'(draw[30:16]) / 32768.0;
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    // ring_in within the interface's 50 ns, a quarter period from both edges
    ring_in_delay = 0.4 * ring_period;
    core_segment_start.push_back(0.0);
    core_segment_period.push_back(core_period);
    clocks_ready = 1'b1;
  endfunction

  // absolute edge times, so the period does not drift by rounding
  initial begin
    int      segment;
    longint  edge_index;
    realtime next_edge;
    wait (clocks_ready);
    segment    = 0;
    edge_index = 0;
    forever begin
      edge_index++;
      next_edge = core_segment_start[segment] + edge_index * (core_segment_period[segment] / 2.0);
      #(next_edge - $realtime);
      if (!clk_core) core_cycle++;
      clk_core = ~clk_core;
      if (!clk_core && segment + 1 < core_segment_start.size() &&
          next_edge > core_segment_start[segment + 1] - 0.001) begin
        segment++;
        edge_index = 0;
      end
    end
  end

  initial begin
    longint  edge_index;
    realtime next_edge;
    wait (clocks_ready);
    edge_index = 0;
    forever begin
      next_edge = ring_phase + edge_index * (ring_period / 2.0);
      #(next_edge - $realtime);
      if (!clk_ring) ring_cycle++;
      clk_ring = ~clk_ring;
      edge_index++;
    end
  end

  // ---------------------------------------------------------------
  // Edge formulas
  // ---------------------------------------------------------------

  function automatic int core_segment_at(realtime when);
    int segment;
    segment = 0;
    while (segment + 1 < core_segment_start.size() && when >= core_segment_start[segment + 1]) segment++;
    return segment;
  endfunction

  function automatic real core_period_at(realtime when);
    return core_segment_period[core_segment_at(when)];
  endfunction

  // first rising edge of clk_core at or after a time
  function automatic realtime core_rise_from(realtime when);
    int      segment;
    real     period;
    realtime rise;
    segment = core_segment_at(when);
    period  = core_segment_period[segment];
    rise    = core_segment_start[segment] +
              ($ceil((when - core_segment_start[segment]) / period - 0.5 - 1.0e-9) + 0.5) * period;
    if (segment + 1 < core_segment_start.size() && rise > core_segment_start[segment + 1])
      rise = core_segment_start[segment + 1] + core_segment_period[segment + 1] / 2.0;
    return rise;
  endfunction

  // last rising edge of clk_core at or before a time, or -1 before the first
  function automatic realtime core_rise_until(realtime when);
    int  segment;
    real period;
    real count;
    segment = core_segment_at(when);
    period  = core_segment_period[segment];
    count   = $floor((when - core_segment_start[segment]) / period - 0.5 + 1.0e-9);
    if (count >= 0.0) return core_segment_start[segment] + (count + 0.5) * period;
    if (segment == 0) return -1.0;
    return core_segment_start[segment] - core_segment_period[segment - 1] / 2.0;
  endfunction

  // the n-th rising edge of clk_core after a time
  function automatic realtime core_rise_after(realtime when, int count = 1);
    realtime rise;
    rise = when;
    for (int i = 0; i < count; i++) rise = core_rise_from(rise + 0.0005);
    return rise;
  endfunction

  function automatic real core_edge_distance(realtime when);
    realtime last_rise;
    real     ahead;
    last_rise = core_rise_until(when);
    ahead     = core_rise_from(when) - when;
    if (last_rise < 0.0) return ahead;
    return (when - last_rise < ahead) ? when - last_rise : ahead;
  endfunction

  // position of a time in its clk_core cycle, in sixteenths
  function automatic int core_phase_bin(realtime when);
    int bin;
    bin = int'($floor(16.0 * (when - core_rise_until(when)) / core_period_at(when)));
    return bin > 15 ? 15 : bin;
  endfunction

  // clk_ring rises at ring_phase + k * ring_period; ring_cycle counts them from 1
  function automatic realtime ring_time_of(longint cycle);
    return ring_phase + (cycle - 1) * ring_period;
  endfunction

  // first rising edge of clk_ring at or after a time
  function automatic longint ring_cycle_at(realtime when);
    if (when <= ring_phase) return 1;
    return longint'($ceil((when - ring_phase - 0.002) / ring_period)) + 1;
  endfunction

  function automatic real ring_edge_distance(realtime when);
    real offset;
    if (when <= ring_phase) return ring_phase - when;
    offset = (when - ring_phase) - ring_period * $floor((when - ring_phase) / ring_period);
    return (offset < ring_period - offset) ? offset : ring_period - offset;
  endfunction

  // first falling edge of clk_core at or after a time
  function automatic realtime core_fall_from(realtime when);
    realtime rise;
    rise = core_rise_from(when - core_period_at(when) / 2.0);
    return rise + core_period_at(rise) / 2.0;
  endfunction

  // Switches clk_core to another period from its first falling edge at
  // or after a time, at least one cycle ahead, and returns that edge.
  function automatic realtime switch_core_period(realtime earliest, real period);
    realtime start;
    if (earliest < $realtime + core_period_at($realtime)) earliest = $realtime + core_period_at($realtime);
    start = core_fall_from(earliest);
    if (start <= core_segment_start[core_segment_start.size() - 1])
      fail("bench: clk_core period switched inside an earlier segment");
    core_segment_start.push_back(start);
    core_segment_period.push_back(period);
    return start;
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
  // Stimulus timing
  // ===============================================================

  // Every input changes at least a quarter period from the rising edges
  // of the clock that samples it. The ADC inputs are judged against the
  // clk_col_out rises, the other inputs against the edge formulas of
  // clk_core and clk_ring. TIME_STEP allows for the 1 ps rounding of
  // the bench's delays.
  localparam real TIME_STEP = 0.002;

  localparam int STIMULUS_ADC      = 0;
  localparam int STIMULUS_RING_IN  = 1;
  localparam int STIMULUS_RST      = 2;
  localparam int STIMULUS_RING_RST = 3;
  localparam int STIMULUS_MODE     = 4;
  localparam int STIMULI           = 5;

  string   stimulus_name[STIMULI] = '{"ADC inputs", "ring_in", "rst_n", "ring_rst_n", "test_mode and scan"};
  longint  stimulus_changes[STIMULI];
  real     stimulus_least[STIMULI];
  realtime col_rise_time[4]   = '{-1.0, -1.0, -1.0, -1.0};
  realtime adc_change_time[4] = '{-1.0, -1.0, -1.0, -1.0};

  function automatic void stimulus_check(int kind, real distance, real limit);
    stimulus_changes[kind]++;
    if (distance < stimulus_least[kind]) stimulus_least[kind] = distance;
    if (distance < limit - TIME_STEP)
      fail($sformatf("%s changed %0.3f ns from a rising edge of the sampling clock, less than a quarter period (%0.3f ns)",
                     stimulus_name[kind], distance, limit));
  endfunction

  initial begin
    for (int kind = 0; kind < STIMULI; kind++) begin
      stimulus_changes[kind] = 0;
      stimulus_least[kind]   = 1.0e9;
    end
  end

  // With pin timing the inputs follow the Interface's windows instead,
  // counted from the clocks at the pins. The reset sweep puts rst_n on
  // every phase of clk_core, edges included, to test the synchronizer.
  always @(ring_in) if (clocks_ready && !pin_timing && $realtime > 0.0)
    stimulus_check(STIMULUS_RING_IN, ring_edge_distance($realtime), ring_period / 4.0);

  always @(ring_rst_n) if (clocks_ready && !pin_timing && $realtime > 0.0)
    stimulus_check(STIMULUS_RING_RST, ring_edge_distance($realtime), ring_period / 4.0);

  always @(rst_n) if (clocks_ready && !pin_timing && !sweep_release && $realtime > 0.0)
    stimulus_check(STIMULUS_RST, core_edge_distance($realtime), core_period_at($realtime) / 4.0);

  always @(test_mode or scan_en or scan_in) if (clocks_ready && !pin_timing && $realtime > 0.0)
    stimulus_check(STIMULUS_MODE, core_edge_distance($realtime), core_period_at($realtime) / 4.0);

  // A clk_col cycle is four clk_core cycles, which the formula gives
  // also where clk_core changes its period.
  for (genvar q = 0; q < 4; q++) begin : g_adc_timing
    wire [207:0] quarter_inputs = {adc_high[96 * q +: 96], adc_low[96 * q +: 96], adc_flag[16 * q +: 16]};

    always @(quarter_inputs) begin
      if (!pin_timing && $realtime > 0.0 && col_rise_time[q] >= 0.0 && $realtime > adc_change_time[q])
        stimulus_check(STIMULUS_ADC, $realtime - col_rise_time[q],
                       (core_rise_after(col_rise_time[q], 4) - col_rise_time[q]) / 4.0);
      adc_change_time[q] = $realtime;
    end

    always @(posedge clk_col_out[q]) begin
      if (!pin_timing && col_rise_time[q] >= 0.0 && adc_change_time[q] > col_rise_time[q])
        stimulus_check(STIMULUS_ADC, $realtime - adc_change_time[q], ($realtime - col_rise_time[q]) / 4.0);
      col_rise_time[q] = $realtime;
    end
  end

  function automatic void stimulus_summary();
    for (int kind = 0; kind < STIMULI; kind++) begin
      if (stimulus_changes[kind] > 0)
        $display("BENCH: %0d changes of %s, the closest %0.3f ns from a sampling edge", stimulus_changes[kind],
                 stimulus_name[kind], stimulus_least[kind]);
    end
  endfunction

  // ===============================================================
  // Resets
  // ===============================================================

  // A reset is asserted where the clock that samples it leaves a quarter
  // period on either side, and released a quarter clk_core period after
  // a clk_core rise. ring_rst_n also keeps a quarter clk_ring period from
  // every clk_ring rise.
  function automatic bit core_clear(realtime when);
    return core_edge_distance(when) >= core_period_at(when) / 4.0 - TIME_STEP;
  endfunction

  function automatic bit ring_clear(realtime when);
    return ring_edge_distance(when) >= ring_period / 4.0 - TIME_STEP;
  endfunction

  function automatic realtime reset_release_time(realtime earliest, bit ring_side);
    realtime when;
    when = core_rise_from(earliest - core_period_at(earliest) / 4.0);
    when = when + core_period_at(when) / 4.0;
    while (ring_side && !ring_clear(when)) begin
      when = core_rise_after(when);
      when = when + core_period_at(when) / 4.0;
    end
    return when;
  endfunction

  function automatic realtime assert_time(realtime earliest, bit ring_side);
    if (ring_side ? ring_clear(earliest) : core_clear(earliest)) return earliest;
    return reset_release_time(earliest, ring_side);
  endfunction

  function automatic void core_reset_times(realtime earliest, real length_ns, output realtime fall,
                                           output realtime rise);
    fall = assert_time(earliest, 1'b0);
    rise = reset_release_time(fall + length_ns, 1'b0);
  endfunction

  task automatic pulse_core_reset(real length_ns);
    realtime fall, rise;
    core_reset_times($realtime, length_ns, fall, rise);
    #(fall - $realtime);
    rst_n = 1'b0;
    #(rise - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    realtime fall, rise;
    fall = assert_time($realtime, 1'b1);
    rise = reset_release_time(fall + length_ns, 1'b1);
    #(fall - $realtime);
    ring_rst_n = 1'b0;
    #(rise - $realtime);
    ring_rst_n = 1'b1;
  endtask

  task automatic set_both_resets(logic level, realtime earliest);
    #(reset_release_time(earliest, 1'b1) - $realtime);
    rst_n      = level;
    ring_rst_n = level;
  endtask

  // ===============================================================
  // Pin timing
  // ===============================================================

  // Port budgets in ns, the same in both grades. ring_in changes one
  // time step after its edge at the earliest, so that a frame placed by
  // a test at that edge is taken up before the bit is chosen.
  localparam real ADC_EARLIEST     = 2.0;
  localparam real ADC_LATEST       = 11.4;
  localparam real ARRAY_OUTPUT     = 11.4;
  localparam real LANE_OUTPUT      = 6.4;
  localparam real LANE_HOLD        = 1.0;
  localparam real RING_IN_EARLIEST = 0.001;
  localparam real RING_IN_LATEST   = 49.99;
  localparam real RING_OUT_LATEST  = 50.0;

  // Tolerances of the pin checks. The four copies of a forwarded clock,
  // and clk_col_out against clk_word_out, differ by the skew between
  // the hubs and their output paths. A phase differs from the clk_core
  // period by the rise and fall delays of one path.
  localparam real FORWARD_SKEW    = 0.5;
  localparam real FORWARD_PHASE   = 0.1;

  // A release this close to a synchronizer's clock edge may be taken at
  // that edge or the next, within the recovery and removal times of
  // its first register.
  localparam real SEEN_MARGIN     = 0.3;

  // rst_n clears the outputs through the partitions' reset distribution
  // (at most 5.99 ns at 160 MHz) and the output drivers.
  localparam real RESET_CLEAR     = 10.0;

  // Timing draws use a generator of their own and take nothing from
  // the test's random stream.
  int unsigned timing_state = 32'h1F2E3D4C;

  // A point of a window, each end once in eight draws
  function automatic real draw_offset(real low, real high);
    int unsigned choice;
    timing_state = timing_state * 32'd1664525 + 32'd1013904223;
    choice = timing_state >> 29;
    if (choice == 0) return low;
    if (choice == 1) return high;
    return low + (high - low) * real'((timing_state >> 8) % 1000) / 1000.0;
  endfunction

  // clk_core rises by their index, as the generator places them
  realtime core_pin_rise  = 0.0;
  longint  core_pin_cycle = 0;

  always @(posedge clk_core) begin
    core_pin_rise  = $realtime;
    core_pin_cycle = core_cycle;
  end

  function automatic realtime core_rise_of(longint cycle);
    return core_pin_rise + (cycle - core_pin_cycle) * core_period;
  endfunction

  // Clock edges that may take a reset release at the pins first. An
  // edge samples the release at its pin time plus the insertion delay
  // to the synchronizer, less the reset input's own path.
  function automatic longint seen_edges(realtime release_time, realtime anchor, longint anchor_cycle,
                                        real period, real lead, output longint first, output longint last);
    longint cycle;
    cycle = anchor_cycle - 8;
    while (anchor + (cycle - anchor_cycle) * period + lead <= release_time) cycle++;
    first = cycle;
    last  = cycle;
    if (anchor + (cycle - anchor_cycle) * period + lead - release_time < SEEN_MARGIN) last = cycle + 1;
    if (release_time - (anchor + (cycle - 1 - anchor_cycle) * period + lead) < SEEN_MARGIN) first = cycle - 1;
    return cycle;
  endfunction

  // returns the edge that takes the release at the nominal delays
  function automatic longint core_seen(realtime release_time, output longint first, output longint last);
    return seen_edges(release_time, core_pin_rise, core_pin_cycle, core_period, core_sync_ns - core_reset_ns,
                      first, last);
  endfunction

  function automatic longint ring_seen(realtime release_time, output longint first, output longint last);
    return seen_edges(release_time, ring_time_of(ring_cycle), ring_cycle, ring_period, ring_sync_ns - ring_reset_ns,
                      first, last);
  endfunction

  // ---------------------------------------------------------------
  // Reset and mode windows
  // ---------------------------------------------------------------

  // Intervals in which a reset or a test_mode change is in progress.
  // A core reset ends two clk_core periods after the last edge that may
  // take its release, a ring reset two clk_ring periods after its own,
  // and a test_mode interval two clk_core periods after test_mode falls.
  string   window_kind[$];
  realtime window_start[$];
  realtime window_end[$];
  realtime core_fall_time = -1.0;
  realtime ring_window_fall = -1.0;
  realtime mode_rise_time = -1.0;
  realtime mode_fall_time = -1.0;

  function automatic void add_window(string kind, realtime start, realtime stop);
    int index;
    index = window_start.size();
    while (index > 0 && window_start[index - 1] > start) index--;
    window_kind.insert(index, kind);
    window_start.insert(index, start);
    window_end.insert(index, stop);
  endfunction

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(negedge ring_rst_n) ring_window_fall = $realtime;

  always @(test_mode) begin
    if (test_mode) begin
      mode_rise_time = $realtime;
    end else begin
      mode_fall_time = $realtime;
      if (pin_timing && mode_rise_time >= 0.0) add_window("test_mode", mode_rise_time, $realtime + 2 * core_period);
    end
  end

  // The clock multiplexers switch some time after test_mode at the pins.
  function automatic bit mode_settled();
    if (!pin_timing) return !test_mode;
    return !test_mode && (mode_fall_time < 0.0 || $realtime >= mode_fall_time + 2 * core_period);
  endfunction

  always @(posedge ring_rst_n) begin
    longint first, last;
    if (pin_timing && ring_window_fall >= 0.0) begin
      void'(ring_seen($realtime, first, last));
      add_window("ring_reset", ring_window_fall, ring_time_of(last) + 2 * ring_period);
    end
  end

  function automatic void print_windows();
    if (!rst_n && core_fall_time >= 0.0) add_window("core_reset", core_fall_time, $realtime);
    if (!ring_rst_n && ring_window_fall >= 0.0) add_window("ring_reset", ring_window_fall, $realtime);
    if (test_mode && mode_rise_time >= 0.0) add_window("test_mode", mode_rise_time, $realtime);
    foreach (window_kind[i])
      $display("BENCH WINDOW %s %0.3f %0.3f", window_kind[i], window_start[i], window_end[i]);
  endfunction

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

  // rows of the workload's readout burst
  int          readout_burst = -1;
  row_record   readout_records[4][$];

  // BURST tail and rst_n
  localparam int LINES_IDLE     = 0;
  localparam int LINES_BURST    = 1;
  localparam int LINES_LAST_ROW = 2;
  localparam int LINES_TAIL     = 3;

  bit          burst_before[4];
  bit          release_due[4];
  int          line_state[4];
  int          line_cycle[4];
  int          bursts_ended[4];
  int          tail_cycles[4];
  int          release_cycles[4];
  int          resets_met[4];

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
    if (record.burst == readout_burst) readout_records[quarter].push_back(record);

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
    bit         tail;

    // BURST follows the sequence one clk_col cycle late as well
    tail = burst_before[quarter];
    burst_before[quarter] = 1'b0;
    line_cycle[quarter]   = seq_cycle[quarter];
    if (release_due[quarter]) begin
      release_due[quarter] = 1'b0;
      release_cycles[quarter]++;
      if (lines[5] !== 1'b0) control_error(quarter, "BURST high in the first clk_col cycle after rst_n");
    end

    if (!in_burst[quarter]) begin
      line_state[quarter] = tail ? LINES_TAIL : LINES_IDLE;
      if (tail) tail_cycles[quarter]++;
      if (lines == {tail, 5'b00000}) return;
      if (lines != 6'b100111) begin
        if (tail)
          control_error(quarter, $sformatf("cycle after the last row of burst %0d: lines %06b, expected 100000",
                                           current_burst[quarter].serial, lines));
        else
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

    line_state[quarter] = (seq_frame[quarter] == current_burst[quarter].frames - 1 &&
                           seq_row[quarter] == current_burst[quarter].rows - 1) ? LINES_LAST_ROW : LINES_BURST;
    burst_before[quarter] = 1'b1;

    expected = {1'b1, seq_cycle[quarter] == 33, seq_cycle[quarter] == 32,
                seq_cycle[quarter] == 0 && seq_row[quarter] == 0,
                seq_cycle[quarter] == 0, seq_cycle[quarter] < 32};
    if (lines !== expected)
      control_error(quarter, $sformatf("frame %0d row %0d cycle %0d: lines %06b, expected %06b",
                                       seq_frame[quarter], seq_row[quarter], seq_cycle[quarter],
                                       lines, expected));

    if (seq_cycle[quarter] == 0) start_row(quarter, when);
    if (lines !== expected) current_row[quarter].line_faults++;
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
          bursts_ended[quarter]++;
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

  task automatic drive_quarter(int quarter, longint cycle);
    int          slot;
    int          conversion;
    int          column;
    int          group;
    row_record   record;
    adc_sample_t sample;
    logic [31:0] hash;
    slot = int'(cycle % 16);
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
    end else if (!adc_held) begin
      for (int g = 0; g < 8; g++) begin
        group = 8 * quarter + g;
        adc_high[12 * group +: 12] = 12'($urandom);
        adc_low[12 * group +: 12]  = 12'($urandom);
        adc_flag[2 * group +: 2]   = 2'($urandom);
      end
    end
  endtask

  // The ADC inputs change half a clk_col period after the edge, midway
  // between the two edges that capture them.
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
    #((edge_time + core_rise_after(edge_time, 4)) / 2.0 - $realtime);
    if (!rst_n) return;
    drive_quarter(quarter, col_cycle[quarter]);
  endtask

  // With pin timing the lines are read at the next clk_col_out edge,
  // before that edge's values arrive, and the ADC inputs change at a
  // drawn point of their window. A conversion driven after edge n is
  // captured at edge n + 1, whose lines are taken one edge later.
  bit          array_pending[4];
  realtime     array_launch[4];
  row_record   capture_record[4][2];
  int          capture_column[4][2];
  real         adc_offset_low  = 1.0e9;
  real         adc_offset_high = -1.0e9;

  task automatic array_edge_pin(int quarter);
    longint cycle;
    real    offset;
    if (array_pending[quarter]) array_take(quarter, 1'b1);
    array_pending[quarter] = bench_armed && rst_n;
    array_launch[quarter]  = $realtime;
    if (!array_pending[quarter]) return;
    cycle  = col_cycle[quarter] + 1;
    offset = draw_offset(ADC_EARLIEST, ADC_LATEST);
    if (offset < adc_offset_low) adc_offset_low = offset;
    if (offset > adc_offset_high) adc_offset_high = offset;
    #(offset);
    if (!rst_n) return;
    drive_quarter(quarter, cycle);
    capture_record[quarter][(cycle + 1) % 2] = driven_record[quarter];
    capture_column[quarter][(cycle + 1) % 2] = driven_column[quarter];
    driven_record[quarter] = null;
  endtask

  // lines of the cycle launched at array_launch; when they cannot have
  // settled, the checker steps on the lines it expects
  function automatic void array_take(int quarter, bit settled);
    logic [5:0] lines;
    int         slot;
    array_pending[quarter] = 1'b0;
    if (settled) lines = array_ctl[6 * quarter +: 6];
    else if (in_burst[quarter])
      lines = {1'b1, seq_cycle[quarter] == 33, seq_cycle[quarter] == 32,
               seq_cycle[quarter] == 0 && seq_row[quarter] == 0, seq_cycle[quarter] == 0, seq_cycle[quarter] < 32};
    else lines = {burst_before[quarter], 5'b00000};
    col_cycle[quarter]++;
    slot = int'(col_cycle[quarter] % 2);
    if (capture_record[quarter][slot] != null) begin
      capture_record[quarter][slot].capture_time[capture_column[quarter][slot]] = array_launch[quarter];
      capture_record[quarter][slot].delivered++;
      conversions_delivered[quarter]++;
      capture_record[quarter][slot] = null;
    end
    control_step(quarter, lines, array_launch[quarter]);
  endfunction

  // rst_n stops clk_col, so the cycle in progress is taken as it falls.
  // Its lines are judged once past their output delay.
  function automatic void array_flush();
    for (int q = 0; q < 4; q++)
      if (array_pending[q]) array_take(q, $realtime >= array_launch[q] + 4 * core_period - ARRAY_OUTPUT);
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_array
    always @(posedge clk_col_out[q]) begin
      if (pin_timing) array_edge_pin(q);
      else array_edge(q);
    end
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
      if (bench_armed && mode_settled() && clock_change[b] > 0.0 &&
          width < core_period - (pin_timing ? FORWARD_PHASE : 0.01))
        clock_problem($sformatf("forwarded clock bit %0d phase of %0.3f ns", b, width));
      clock_change[b] = $realtime;
    end
  end

  // the four copies of each forwarded clock move together
  always @(forwarded_clocks) begin
    #0.01;
    if (!pin_timing && bench_armed && !test_mode &&
        (clk_word_out != {4{clk_word_out[0]}} || clk_col_out != {4{clk_col_out[0]}}))
      clock_problem($sformatf("forwarded clocks out of step: clk_word_out %04b clk_col_out %04b",
                              clk_word_out, clk_col_out));
  end

  // every rising edge of clk_col_out is one of clk_word_out
  always @(posedge clk_col_out[0]) begin
    #0.01;
    if (!pin_timing && bench_armed && !test_mode && $realtime - clock_change[0] > 0.02)
      clock_problem("clk_col_out rose without clk_word_out");
  end

  // The dividers leave reset four clk_core cycles after rst_n rises and
  // start at the next edge. A release within 50 ps of a clk_core rise,
  // by the clock's own formula, is not judged.
  always @(posedge rst_n) begin
    int edges;
    bit judged;
    judged = !pin_timing && bench_armed && !test_mode && core_edge_distance($realtime) > 0.05;
    edges  = 0;
    while (rst_n && edges < 8 && clk_word_out[0] !== 1'b1) begin
      @(posedge clk_core);
      edges++;
      #0.5;
    end
    if (judged && rst_n && edges != 5)
      fail($sformatf("clk_word_out first rose at clk_core edge %0d after rst_n rose, expected 5", edges));
  end

  // ---------------------------------------------------------------
  // Forwarded clocks at the pins
  // ---------------------------------------------------------------

  realtime word_rise[4];
  realtime col_rise[4];
  bit      word_running[4];
  bit      col_running[4];
  realtime forward_change[8];
  real     forward_rise_delay = 0.0;
  real     forward_delay_low  = 1.0e9;
  real     forward_delay_high = -1.0e9;
  real     phase_least        = 1.0e9;
  real     copy_skew_most     = 0.0;
  real     col_word_most      = 0.0;
  realtime copy_start[2];
  bit      copy_moving[2];
  int      releases_judged    = 0;
  int      releases_ambiguous = 0;

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_forward
    always @(posedge clk_word_out[q]) begin
      if (idle_open) idle_rise(q, word_rise[q]);
      word_rise[q]    = $realtime;
      word_running[q] = rst_n && !test_mode;
    end

    always @(posedge clk_col_out[q]) begin
      if (idle_open) idle_rise(q + 4, col_rise[q]);
      col_rise[q]    = $realtime;
      col_running[q] = rst_n && !test_mode;
    end
  end

  always @(negedge rst_n) begin
    for (int q = 0; q < 4; q++) begin
      word_running[q] = 1'b0;
      col_running[q]  = 1'b0;
    end
  end

  // delay from the clk_core pin, and the narrowest phase
  for (genvar b = 0; b < 8; b++) begin : g_forward_delay
    always @(forwarded_clocks[b]) begin
      real delay;
      delay = $realtime - core_pin_rise;
      if (rst_n && mode_settled() && b == 0 && forwarded_clocks[0]) forward_rise_delay = delay;
      if (bench_armed && rst_n && mode_settled()) begin
        if (delay < forward_delay_low) forward_delay_low = delay;
        if (delay > forward_delay_high) forward_delay_high = delay;
        if (forward_change[b] > 0.0 && $realtime - forward_change[b] < phase_least)
          phase_least = $realtime - forward_change[b];
      end
      forward_change[b] = $realtime;
    end
  end

  // The four copies of a clock must meet again within FORWARD_SKEW.
  always @(clk_word_out) if (pin_timing) copies_moved(0, clk_word_out);
  always @(clk_col_out) if (pin_timing) copies_moved(1, clk_col_out);

  function automatic void copies_moved(int group, logic [3:0] copies);
    real skew;
    bit  judged;
    judged = bench_armed && rst_n && mode_settled();
    if (!copy_moving[group]) begin
      copy_start[group]  = $realtime;
      copy_moving[group] = (copies != {4{copies[0]}});
      return;
    end
    skew = $realtime - copy_start[group];
    if (judged && skew > FORWARD_SKEW)
      clock_problem($sformatf("forwarded clocks out of step for %0.3f ns: clk_word_out %04b clk_col_out %04b",
                              skew, clk_word_out, clk_col_out));
    if (copies != {4{copies[0]}}) return;
    copy_moving[group] = 1'b0;
    if (judged && skew > copy_skew_most) copy_skew_most = skew;
  endfunction

  always @(posedge clk_col_out[0]) begin
    realtime rise;
    real     gap;
    if (pin_timing) begin
      rise = $realtime;
      #(FORWARD_SKEW);
      gap = absolute(rise - word_rise[0]);
      if (bench_armed && rst_n && mode_settled()) begin
        if (gap > col_word_most) col_word_most = gap;
        if (clk_word_out[0] !== 1'b1 || gap > FORWARD_SKEW)
          clock_problem($sformatf("clk_col_out rose %0.3f ns from clk_word_out", gap));
      end
    end
  end

  // With pin timing the count starts at the edge that takes the release
  // at the synchronizer, and the first rise of clk_word_out lies its
  // forwarding delay after the pin time of the fifth edge.
  always @(posedge rst_n) if (pin_timing) core_release_pin();

  task automatic core_release_pin();
    realtime release_time;
    realtime limit;
    real     delay;
    longint  first, last, nominal;
    int      edge_number;
    bit      judged;
    bit      on_time;
    release_time = $realtime;
    judged = bench_armed && !test_mode;
    delay  = forward_rise_delay;
    nominal = core_seen(release_time, first, last);
    if (core_fall_time >= 0.0) add_window("core_reset", core_fall_time, core_rise_of(last) + 2 * core_period);
    limit = release_time + 12 * core_period;
    while (rst_n && word_rise[0] <= release_time && $realtime < limit) @(posedge clk_core);
    if (!judged || !rst_n) return;
    releases_judged++;
    if (first != last) releases_ambiguous++;
    if (word_rise[0] <= release_time) begin
      fail("clk_word_out did not rise within 12 clk_core cycles after rst_n rose");
      return;
    end
    edge_number = int'($floor((word_rise[0] - delay - core_rise_of(nominal)) / core_period + 0.5)) + 1;
    on_time = 1'b0;
    for (longint cycle = first; cycle <= last; cycle++)
      if (absolute(word_rise[0] - core_rise_of(cycle + 4) - delay) <= FORWARD_SKEW) on_time = 1'b1;
    if (!on_time)
      fail($sformatf("clk_word_out first rose at clk_core edge %0d after the synchronizer took rst_n, expected 5 (%0d edges may take it)",
                     edge_number, last - first + 1));
  endtask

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
  bit          previous_framed = 1'b0;
  int          row_latency_max = 0;
  int          margin_min = 1000;
  int          rows_checked = 0;
  int          word_errors = 0;
  realtime     packet_headers[$];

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

  // With pin timing the word launched at one clk_word_out edge is read
  // at the next. A word in flight when rst_n falls is not read.
  bit      lane_pending = 1'b0;
  realtime lane_launch;

  // Packets are framed by time, because a header, pixel or CRC word can
  // equal the idle word. The lanes are sampled an eighth of a clk_core
  // period after the edge, ahead of any input change, which keeps a
  // quarter period from the edge.
  always @(posedge clk_word_out[0]) begin
    realtime edge_time;
    edge_time = $realtime;
    if (pin_timing) begin
      if (lane_pending) lane_sample(lane_launch);
      lane_pending = bench_armed && rst_n && !test_mode;
      lane_launch  = edge_time;
      if (!lane_pending) lane_sample(edge_time);
    end else begin
      #(core_period / 8.0);
      lane_sample(edge_time);
    end
  end

  always @(negedge rst_n) lane_pending = 1'b0;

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
      if (idle_open) idle_problem(IDLE_LANES, $sformatf("a packet starts at %0.3f ns", edge_time));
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
      if (lane_data[16 * lane +: 16] !== IDLE_WORD) begin
        lane_word_error(lane, IDLE_WORD, WRONG_OUTSIDE, $sformatf("outside a packet (%s)", phase_name(phase)));
        if (idle_open)
          idle_problem(IDLE_LANES, $sformatf("lane %0d carries %04h, expected %04h", lane, lane_data[16 * lane +: 16],
                                             IDLE_WORD));
      end
    end
    idle_words[phase] += 16;
    if (idle_open) idle_lane_words += 16;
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
    if (pin_timing) begin
      reset_lane_sample_pin();
    end else begin
      #(core_period / 8.0);
      reset_lane_sample();
    end
  end

  // With pin timing the lanes are read at clk_core rises, from
  // RESET_CLEAR after rst_n falls up to the first clk_word_out[Q] edge
  // after its release, and the word launched at that edge at the next
  // one. A fall of rst_n in the time step of a rise is judged from the
  // rise after, because core_fall_time may not be written yet.
  int word_edges[4];
  bit reset_held = 1'b0;

  always @(negedge rst_n) begin
    for (int q = 0; q < 4; q++) word_edges[q] = 0;
  end

  function automatic void reset_lane_sample_pin();
    int lane;
    bit held;
    held       = reset_held;
    reset_held = !rst_n;
    if (!bench_armed || test_mode) return;
    for (int q = 0; q < 4; q++) begin
      if (rst_n ? word_edges[q] > 0 : !held || $realtime - core_fall_time < RESET_CLEAR) continue;
      for (int i = 0; i < 4; i++) begin
        lane = 4 * q + i;
        if (lane_data[16 * lane +: 16] !== RESET_WORD)
          lane_word_error(lane, RESET_WORD, rst_n ? WRONG_BEFORE : WRONG_IN_RESET,
                          rst_n ? "after rst_n before the first clk_word_out edge" : "during rst_n");
      end
      if (rst_n) release_words[q] += 4;
      else reset_words += 4;
    end
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_first_word
    always @(posedge clk_word_out[q]) begin
      int lane;
      if (pin_timing && bench_armed && rst_n && !test_mode) begin
        word_edges[q]++;
        for (int i = 0; i < 4 && word_edges[q] <= 2; i++) begin
          lane = 4 * q + i;
          if (word_edges[q] == 1 && lane_data[16 * lane +: 16] !== RESET_WORD)
            lane_word_error(lane, RESET_WORD, WRONG_BEFORE, "at the first clk_word_out edge after rst_n");
          if (word_edges[q] == 2 && lane_data[16 * lane +: 16] !== IDLE_WORD)
            lane_word_error(lane, IDLE_WORD, WRONG_FIRST_EDGE, "launched at the first clk_word_out edge after rst_n");
        end
        if (word_edges[q] == 2) release_edges[q]++;
      end
    end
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
    bit          framed;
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
      record[q].packets++;
    end

    // header words
    framed = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (record[q].frame != record[0].frame || record[q].row != record[0].row)
        fail($sformatf("quarters disagree on the row of the packet at %0.3f ns", header_time));
      for (int i = 0; i < 4; i++) begin
        expected = header_word(i, 4 * q + i, record[q].frame, record[q].row,
                               record[q].last_of_burst, record[q].first_of_frame);
        if (packet_word[4 * q + i][0] !== expected) begin
          framed = 1'b0;
          fail($sformatf("lane %0d word 0 (header) at %0.3f ns: expected %04h actual %04h (frame %0d row %0d)",
                         4 * q + i, header_time, expected, packet_word[4 * q + i][0],
                         record[q].frame, record[q].row));
        end
      end
      if (record[q].delivered != 32)
        fail($sformatf("quarter %0d row frame %0d row %0d sent after %0d of 32 conversions",
                       q, record[q].frame, record[q].row, record[q].delivered));
    end

    // CRC of every lane over its own words
    for (int lane = 0; lane < 16; lane++) begin
      crc = 16'hFFFF;
      for (int word = 0; word <= 64; word++) crc = crc16_word(crc, packet_word[lane][word]);
      if (packet_word[lane][65] !== crc) begin
        framed = 1'b0;
        fail($sformatf("lane %0d word 65 (CRC) at %0.3f ns: expected %04h actual %04h",
                       lane, header_time + 130 * core_period, crc, packet_word[lane][65]));
      end
    end
    if (framed) packet_headers.push_back(header_time);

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
      if (pin_timing ? absolute(record[q].capture_time[31] - record[0].capture_time[31]) > FORWARD_SKEW :
                       record[q].capture_time[31] != record[0].capture_time[31])
        fail($sformatf("quarter %0d captured conversion 31 at %0.3f ns, quarter 0 at %0.3f ns",
                       q, record[q].capture_time[31], record[0].capture_time[31]));
      samples_sent[q] += 256;
    end
    latency = int'((header_time - record[0].capture_time[31]) / core_period);
    if (latency > row_latency_max) row_latency_max = latency;
    record[0].latency_met = framed && latency == ROW_LATENCY;
    if (latency != ROW_LATENCY)
      fail($sformatf("row latency %0d clk_core cycles for frame %0d row %0d (header at %0.3f ns, conversion 31 captured at %0.3f ns, conversion 0 at %0.3f ns)",
                     latency, record[0].frame, record[0].row, header_time, record[0].capture_time[31],
                     record[0].capture_time[0]));
    if (record[0].burst == previous_burst && record[0].serial == previous_serial + 1) begin
      spacing = header_time - previous_header_time;
      if (spacing < 136 * core_period - 0.5 || spacing > 136 * core_period + 0.5)
        fail($sformatf("packets %0.3f ns apart in a running burst", spacing));
      else
        record[0].spacing_met = framed && previous_framed;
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
    previous_framed      = framed;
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
    if (pin_timing) array_flush();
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
      capture_record[q][0] = null;
      capture_record[q][1] = null;
      current_row[q]   = null;
      in_burst[q]      = 1'b0;
      last_record[q]   = null;
      burst_before[q]  = 1'b0;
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

  // BURST cleared by rst_n itself, with clk_col stopped
  always @(negedge rst_n) begin
    int state;
    if (pin_timing) array_flush();
    state = line_state[0];
    #(pin_timing ? RESET_CLEAR : 1.0);
    if (bench_armed && !rst_n && !test_mode) begin
      resets_met[state]++;
      for (int q = 0; q < 4; q++) begin
        if (array_ctl[6 * q + 5] !== 1'b0)
          control_error(q, $sformatf("BURST still high %0.1f ns after rst_n fell", pin_timing ? RESET_CLEAR : 1.0));
        line_state[q] = LINES_IDLE;
      end
    end
  end

  always @(posedge rst_n) begin
    if (bench_armed && !test_mode)
      for (int q = 0; q < 4; q++) release_due[q] = 1'b1;
  end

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

  // frames off ring_out, kept while a test records them
  bit          slot_log_on = 1'b0;
  ring_frame_t slot_log_frame[$];
  longint      slot_log_cycle[$];

  always @(posedge clk_ring) begin
    longint  cycle;
    realtime edge_time;
    cycle = ring_cycle;
    edge_time = $realtime;
    if (pin_timing) begin
      ring_receive_pin(cycle, edge_time);
    end else begin
      #75;
      ring_receive(cycle, edge_time);
      crossing_update(cycle);
    end
  end

  // With pin timing ring_out is read at the next clk_ring edge, which
  // gives the bit launched at the edge before.
  bit      rx_pending = 1'b0;
  longint  rx_launch_cycle;
  realtime rx_launch_time;

  function automatic void ring_receive_pin(longint cycle, realtime edge_time);
    if (rx_pending) ring_receive(rx_launch_cycle, rx_launch_time);
    rx_pending      = 1'b1;
    rx_launch_cycle = cycle;
    rx_launch_time  = edge_time;
  endfunction

  function automatic void ring_receive(longint cycle, realtime edge_time);
    if (!bench_armed) return;
    if (idle_cycle(cycle)) idle_ring_bit(cycle);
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
    note_slot(frame, rx_start_cycle);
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
    if (slot_log_on && frame.kind != KIND_EMPTY) begin
      slot_log_frame.push_back(frame);
      slot_log_cycle.push_back(rx_start_cycle);
    end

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
  longint  tx_last_bit = -10;

  // With pin timing the bit is chosen just after the clk_ring edge, once
  // a test has placed its frames for that edge, and driven at a drawn
  // point of the ring_in window.
  logic    ring_next;
  real     ring_offset_low  = 1.0e9;
  real     ring_offset_high = -1.0e9;

  always @(posedge clk_ring) begin
    longint  cycle;
    realtime edge_time;
    real     offset;
    cycle = ring_cycle;
    edge_time = $realtime;
    if (pin_timing) begin
      #(RING_IN_EARLIEST);
      ring_transmit(cycle, edge_time);
      offset = draw_offset(RING_IN_EARLIEST, RING_IN_LATEST);
      if (offset < ring_offset_low) ring_offset_low = offset;
      if (offset > ring_offset_high) ring_offset_high = offset;
      #(offset - RING_IN_EARLIEST);
      ring_in = ring_next;
    end else begin
      #(ring_in_delay);
      ring_transmit(cycle, edge_time);
      ring_in = ring_next;
    end
  end

  function automatic void lose_request(ring_request request);
    if (request == null) return;
    request.lost_on_line = 1'b1;
    request.abandoned    = 1'b1;
    request.abandon_time = $realtime;
  endfunction

  function automatic void ring_transmit(longint cycle, realtime edge_time);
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
      ring_next = 1'b0;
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
        tx_last_bit = cycle + RING_FRAME_BITS - 1;
        count_lost(tx_current.frame);
        note_arrival(tx_current.frame, cycle);
      end
    end
    if (idle_cycle(cycle)) idle_host_frame(cycle);

    if (tx_current != null) begin
      ring_next = tx_current.frame[RING_FRAME_BITS - 1 - tx_index];
      tx_index++;
      if (tx_index == RING_FRAME_BITS) begin
        if (tx_current.request != null)
          tx_current.request.sent_end_time = ring_time_of(cycle + 1);
        tx_current = null;
        tx_last_end = cycle;
      end
    end else begin
      ring_next = 1'b0;
    end
  endfunction

  // frames the master must remove and count
  function automatic void count_lost(ring_frame_t frame);
    if (frame.kind == KIND_EMPTY) return;
    if (frame.dest == ABSENT_NODE) return;
    if (frame.lap) lost_expected++;
    else if (frame.dest == 0 && frame.kind != KIND_WRITE && frame.kind != KIND_READ) lost_expected++;
  endfunction

  // An exact frame placed this many cycles ahead always clears a frame
  // already on ring_in and its gap.
  localparam int RING_LEAD_CYCLES = 2 * RING_FRAME_BITS + 3;

  // first clk_ring cycle, at least lead cycles ahead, at which an exact
  // frame can start behind the frame now on ring_in
  function automatic longint ring_free_cycle(int lead);
    longint cycle;
    cycle = ring_cycle + lead;
    if (tx_current != null && cycle < tx_last_bit + 2) cycle = tx_last_bit + 2;
    return cycle;
  endfunction

  // ===============================================================
  // Clock crossings, phase at capture
  // ===============================================================

  // The bench places the clk_ring edge of each crossing in the clk_core
  // cycle, in sixteenths, from pin events alone.
  //   request      the clk_ring edge that raises core_request: one cycle
  //                after the master queues a core access, when the queue
  //                was empty and the last handshake ended
  //   acknowledge  the first clk_ring edge after the clk_core edge that
  //                raises core_acknowledge, the fourth after the request
  //                for START, SWAP and the core's reads
  //   core_ready   the first clk_ring edge after the clk_core edge at
  //                which clk_word_out first rises after rst_n
  // A frame whose start bit is driven in cycle c is queued at the rising
  // edge of cycle c + 51: two input registers, 47 more bits, the frame's
  // done flag and the push. Pedestal writes wait for the table and give
  // no acknowledge edge at the pins. Only crossings at the grade's own
  // clk_core period are counted.
  localparam int CROSS_REQUEST     = 0;
  localparam int CROSS_ACKNOWLEDGE = 1;
  localparam int CROSS_READY       = 2;
  localparam int CROSSINGS         = 3;
  localparam int QUEUE_CYCLES      = RING_FRAME_BITS + 3;

  typedef struct {
    longint start_cycle;
    longint push_cycle;
    bit     core_access;
    bit     fixed_acknowledge;
  } master_arrival_t;

  string           crossing_name[CROSSINGS] = '{"request", "acknowledge", "core_ready"};
  int              phase_count[CROSSINGS][16];
  master_arrival_t arrivals[$];
  longint          slot_pops[$];
  int              queue_depth          = 0;
  longint          last_pop_cycle       = -100;
  realtime         core_ready_since     = 1.0e18;
  realtime         ring_fall_time       = -1.0e18;
  realtime         ring_rise_time       = -1.0e18;
  bit              ready_pending        = 1'b0;
  int              queue_model_errors   = 0;

  function automatic bit in_grade(realtime first, realtime last);
    return core_segment_at(first) == core_segment_at(last) && core_period_at(first) == core_period;
  endfunction

  function automatic void count_phase(int kind, realtime when);
    phase_count[kind][core_phase_bin(when)]++;
    if (trace_crossings)
      $display("BENCH: %s crossing at %0.3f ns, phase %0d", crossing_name[kind], when, core_phase_bin(when));
  endfunction

  function automatic void note_arrival(ring_frame_t frame, longint start_cycle);
    master_arrival_t arrival;
    bit              to_master;
    bit              core_read;
    if (frame.kind == KIND_EMPTY || frame.lap) return;
    to_master = frame.dest == 0;
    if (to_master && frame.kind != KIND_WRITE && frame.kind != KIND_READ) return;
    core_read = (frame.addr >= ADDR_STATUS && frame.addr <= ADDR_ROW) ||
                (frame.addr >= ADDR_WROWS && frame.addr <= ADDR_WLAT);
    arrival.start_cycle       = start_cycle;
    arrival.push_cycle        = start_cycle + QUEUE_CYCLES;
    arrival.fixed_acknowledge = to_master && (frame.kind == KIND_WRITE ?
                                              (frame.addr == ADDR_START || frame.addr == ADDR_SWAP) : core_read);
    arrival.core_access       = arrival.fixed_acknowledge ||
                                (to_master && frame.kind == KIND_WRITE && frame.addr[15:11] == 5'b00010);
    arrivals.push_back(arrival);
  endfunction

  function automatic void take_pop();
    last_pop_cycle = slot_pops.pop_front();
    queue_depth--;
    if (queue_depth < 0) begin
      queue_depth = 0;
      queue_model_errors++;
    end
  endfunction

  // Each arrival is judged once every slot that starts by its push has
  // been read off ring_out, so the queue depth at the push is known.
  function automatic void crossing_update(longint cycle);
    master_arrival_t arrival;
    bit              full;
    realtime         launch;
    realtime         raised;
    realtime         capture;
    while (arrivals.size() > 0 && arrivals[0].push_cycle + RING_FRAME_BITS <= cycle) begin
      arrival = arrivals.pop_front();
      while (slot_pops.size() > 0 && slot_pops[0] < arrival.push_cycle) take_pop();
      full = queue_depth >= 2;
      while (slot_pops.size() > 0 && slot_pops[0] == arrival.push_cycle) take_pop();
      if (full) continue;
      queue_depth++;
      if (!arrival.core_access || queue_depth != 1 || last_pop_cycle > arrival.push_cycle - 3) continue;
      if (ring_fall_time > ring_time_of(arrival.start_cycle) || core_ready_since > ring_time_of(arrival.push_cycle))
        continue;
      launch = ring_time_of(arrival.push_cycle + 1);
      if (!in_grade(launch - core_period, launch)) continue;
      count_phase(CROSS_REQUEST, launch);
      if (!arrival.fixed_acknowledge || core_edge_distance(launch) < TIME_STEP) continue;
      raised  = core_rise_after(launch, 4);
      capture = ring_time_of(ring_cycle_at(raised + TIME_STEP));
      if (in_grade(launch, capture) && ring_edge_distance(raised) >= TIME_STEP)
        count_phase(CROSS_ACKNOWLEDGE, capture);
    end
  endfunction

  function automatic void note_slot(ring_frame_t frame, longint start_cycle);
    if (frame.kind != KIND_EMPTY) slot_pops.push_back(start_cycle);
  endfunction

  always @(negedge ring_rst_n) begin
    ring_fall_time = $realtime;
    arrivals.delete();
    slot_pops.delete();
    queue_depth = 0;
  end

  always @(posedge ring_rst_n) ring_rise_time = $realtime;

  always @(negedge rst_n) begin
    core_ready_since = 1.0e18;
    ready_pending    = 1'b0;
  end

  always @(posedge rst_n) ready_pending = !test_mode;

  always @(posedge clk_word_out[0]) begin
    realtime capture;
    if (ready_pending && rst_n && !test_mode) begin
      ready_pending    = 1'b0;
      capture          = ring_time_of(ring_cycle_at($realtime + TIME_STEP));
      core_ready_since = capture + ring_period;
      if (ring_rst_n && capture > ring_rise_time + 3.0 * ring_period && in_grade($realtime, capture) &&
          ring_edge_distance($realtime) >= TIME_STEP)
        count_phase(CROSS_READY, capture);
    end
  end

  function automatic void print_phases();
    string line;
    for (int kind = 0; kind < CROSSINGS; kind++) begin
      line = $sformatf("BENCH PHASES %s", crossing_name[kind]);
      for (int bin = 0; bin < 16; bin++) line = {line, $sformatf(" %0d", phase_count[kind][bin])};
      $display("%s", line);
    end
    if (queue_model_errors > 0)
      fail($sformatf("bench: ring_out carried %0d frames that the model of the master's queue never took",
                     queue_model_errors));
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
    if (request.is_pedestal && frame.kind == KIND_ACK) pedestal_ack_times.push_back($realtime);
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

  // With pin timing the count starts at the clk_ring edge that takes the
  // release at the synchronizer, as ring_cycle does without delays.
  always @(posedge ring_rst_n) begin
    longint first, last;
    ring_release_cycle = ring_cycle;
    if (pin_timing) begin
      void'(ring_seen($realtime, first, last));
      ring_release_cycle = first - 1;
    end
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
    if (start_cycle < ring_free_cycle(0))
      fail($sformatf("bench: exact ring frame for cycle %0d placed over the frame on ring_in", start_cycle));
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
    // With pin timing a response arrives one clk_ring cycle later, which
    // can leave a frame passed on from the master under way when a test
    // places its own at an exact cycle right after this. That frame is
    // let end first.
    if (pin_timing) while (tx_current != null && ring_cycle < limit) @(posedge clk_ring);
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

  // every rich column, both gains, for the shadow half
  function automatic void queue_pedestals(int half);
    ring_request request;
    for (int i = 0; i < rich_column.size(); i++) begin
      for (int gain = 0; gain < 2; gain++) begin
        request = pedestal_request(rich_quarter[i], rich_column[i], gain, random_pedestal());
        request.half = half;
        queue_request(request);
      end
    end
  endfunction

  task automatic load_pedestals();
    queue_pedestals(1 - active_half);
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
  // Bring-up
  // ===============================================================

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
    realtime rst_rise;

    // The first assertion comes before the first clk_core rise, so that
    // no register of the block is clocked from its power-up state. The
    // first clk_ring rise is 30 ns or more away.
    #0.5;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    set_both_resets(1'b1, $realtime + 600.0);
    set_both_resets(1'b0, $realtime + 600.0);
    #300;
    bench_armed = 1'b1;
    core_reset_flush();
    ring_reset_flush();
    if (array_ctl !== '0 || lane_data !== '0 || clk_word_out !== '0 || clk_col_out !== '0)
      fail("outputs not quiet during the first reset");
    #700;
    @(posedge clk_ring);
    #(reset_release_time($realtime + 31.0, 1'b1) - $realtime);
    ring_rst_n = 1'b1;

    // +plant_late_stimulus releases rst_n a sixteenth of a period after
    // a clk_core rise, to show the stimulus check failing
    rst_rise = reset_release_time($realtime + 143.0, 1'b0);
    if (plant_late) rst_rise = rst_rise - 3.0 * core_period / 16.0;
    #(rst_rise - $realtime);
    rst_n = 1'b1;
    wait_first_slot();
    wait_ring(6);
  endtask

  // ===============================================================
  // Outputs at the pins
  // ===============================================================

  // With pin timing every output change is timed from the forwarded or
  // ring clock edge that launched it. A change in the time step of its
  // edge comes from a model without delays, whose hold is not judged.
  real     lane_change_low   = 1.0e9;
  real     lane_change_high  = -1.0e9;
  real     array_change_low  = 1.0e9;
  real     array_change_high = -1.0e9;
  real     ring_change_high  = -1.0e9;
  real     reset_clear_high  = -1.0e9;
  longint  same_step_changes = 0;
  int      timing_errors[3];
  bit      ring_running      = 1'b0;
  bit      output_xcheck     = 1'b0;
  int      unknown_errors    = 0;

  // lanes, array_ctl and ring_out are reported apart
  function automatic void timing_error(int port, string text);
    timing_errors[port]++;
    if (timing_errors[port] <= 3) fail(text);
  endfunction

  function automatic void reset_change();
    if (bench_armed && !rst_n && core_fall_time >= 0.0 && $realtime - core_fall_time < 100.0 &&
        $realtime - core_fall_time > reset_clear_high)
      reset_clear_high = $realtime - core_fall_time;
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_output_timing
    always @(lane_data[64 * q +: 64]) begin
      real delay;
      if (pin_timing) reset_change();
      if (pin_timing && bench_armed && rst_n && !test_mode && word_running[q]) begin
        delay = $realtime - word_rise[q];
        if (delay == 0.0) same_step_changes++;
        else begin
          if (delay < lane_change_low) lane_change_low = delay;
          if (delay > lane_change_high) lane_change_high = delay;
          if (delay < LANE_HOLD)
            timing_error(0, $sformatf("lanes of quarter %0d changed %0.3f ns after clk_word_out, hold %0.1f ns",
                                      q, delay, LANE_HOLD));
        end
        if (delay > 2 * core_period - LANE_OUTPUT)
          timing_error(0, $sformatf("lanes of quarter %0d changed %0.3f ns after clk_word_out, %0.3f ns before the next edge",
                                    q, delay, 2 * core_period - delay));
      end
    end

    always @(array_ctl[6 * q +: 6]) begin
      real delay;
      if (pin_timing) reset_change();
      if (pin_timing && bench_armed && rst_n && !test_mode && col_running[q]) begin
        delay = $realtime - col_rise[q];
        if (delay == 0.0) same_step_changes++;
        else begin
          if (delay < array_change_low) array_change_low = delay;
          if (delay > array_change_high) array_change_high = delay;
        end
        if (delay > 4 * core_period - ARRAY_OUTPUT)
          timing_error(1, $sformatf("array_ctl of quarter %0d changed %0.3f ns after clk_col_out, %0.3f ns before the next edge",
                                    q, delay, 4 * core_period - delay));
      end
    end
  end

  always @(posedge clk_ring) ring_running = ring_rst_n && !test_mode;
  always @(negedge ring_rst_n) ring_running = 1'b0;

  always @(ring_out) begin
    real delay;
    if (pin_timing && bench_armed && ring_rst_n && !test_mode && ring_running) begin
      delay = $realtime - ring_time_of(ring_cycle);
      if (delay > ring_change_high) ring_change_high = delay;
      if (delay > RING_OUT_LATEST)
        timing_error(2, $sformatf("ring_out changed %0.3f ns after clk_ring", delay));
    end
  end

  // No output is unknown once the first reset has acted.
  wire [304:0] watched_outputs = {ring_out, array_ctl, clk_col_out, lane_data, clk_word_out, scan_out};

  always @(watched_outputs) begin
    if ((pin_timing || output_xcheck) && bench_armed && $isunknown(watched_outputs)) begin
      unknown_errors++;
      if (unknown_errors <= 3)
        fail($sformatf("unknown output: ring_out %b array_ctl %06h clk_col_out %04b clk_word_out %04b scan_out %04h, lane_data unknown %0b",
                       ring_out, array_ctl, clk_col_out, clk_word_out, scan_out, $isunknown(lane_data)));
    end
  end

  function automatic void pin_figures();
    if (forward_delay_low <= forward_delay_high)
      $display("FIGURE pin_forward_delay_ns %0.3f %0.3f", forward_delay_low, forward_delay_high);
    $display("FIGURE pin_forward_phase_least_ns %0.3f", phase_least);
    $display("FIGURE pin_forward_copy_skew_ns %0.3f", copy_skew_most);
    $display("FIGURE pin_col_word_skew_ns %0.3f", col_word_most);
    if (lane_change_low <= lane_change_high)
      $display("FIGURE pin_lane_change_ns %0.3f %0.3f", lane_change_low, lane_change_high);
    if (array_change_low <= array_change_high)
      $display("FIGURE pin_array_change_ns %0.3f %0.3f", array_change_low, array_change_high);
    if (ring_change_high >= 0.0) $display("FIGURE pin_ring_out_change_ns %0.3f", ring_change_high);
    if (reset_clear_high >= 0.0) $display("FIGURE pin_reset_clear_ns %0.3f", reset_clear_high);
    $display("FIGURE pin_adc_offset_ns %0.3f %0.3f", adc_offset_low, adc_offset_high);
    $display("FIGURE pin_ring_in_offset_ns %0.3f %0.3f", ring_offset_low, ring_offset_high);
    $display("BENCH: %0d rst_n releases judged at the pins, %0d of them within %0.1f ns of the synchronizer's edge; %0d output changes in the time step of their edge",
             releases_judged, releases_ambiguous, SEEN_MARGIN, same_step_changes);
  endfunction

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
    stimulus_summary();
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
    $display("BENCH: BURST checked in %0d tail cycles after %0d burst ends and in %0d first cycles after rst_n; rst_n met BURST %0d times in other rows, %0d in a last row, %0d in a tail cycle",
             tail_cycles[0], bursts_ended[0], release_cycles[0], resets_met[LINES_BURST],
             resets_met[LINES_LAST_ROW], resets_met[LINES_TAIL]);
    if (pin_timing) pin_figures();
  endtask

  // ===============================================================
  // Operating points of the power check
  // ===============================================================

  // ---------------------------------------------------------------
  // Idle window
  // ---------------------------------------------------------------

  // The idle window is one slot period of clk_ring with both resets
  // released, no burst and no access frame on the ring. It opens
  // IDLE_LEAD cycles ahead of a slot, so the whole EMPTY frame and its
  // return on ring_in fall inside. The ADC inputs are held, as the array
  // is off with BURST low.
  localparam int IDLE_LEAD   = 8;

  localparam int IDLE_RING   = 0;
  localparam int IDLE_HOST   = 1;
  localparam int IDLE_LANES  = 2;
  localparam int IDLE_LINES  = 3;
  localparam int IDLE_CLOCKS = 4;
  localparam int IDLE_KINDS  = 5;

  bit      adc_held         = 1'b0;
  bit      idle_open        = 1'b0;
  longint  idle_first_cycle = -1;
  longint  idle_slot_cycle  = -1;
  realtime idle_start       = 0.0;
  realtime idle_end         = 0.0;
  int      idle_slots       = 0;
  int      idle_problems[IDLE_KINDS];
  longint  idle_lane_words  = 0;
  tx_entry idle_host_entry;
  int      idle_rises[8];
  realtime idle_last_rise[8];

  function automatic void idle_problem(int kind, string text);
    idle_problems[kind]++;
    if (idle_problems[kind] <= 3) fail({"idle window: ", text});
  endfunction

  function automatic bit idle_cycle(longint cycle);
    return idle_first_cycle >= 0 && cycle >= idle_first_cycle && cycle < idle_first_cycle + RING_SLOT_CYCLES;
  endfunction

  function automatic string forward_name(int bit_index);
    return bit_index < 4 ? $sformatf("clk_word_out[%0d]", bit_index) : $sformatf("clk_col_out[%0d]", bit_index - 4);
  endfunction

  function automatic real forward_period(int bit_index);
    return (bit_index < 4 ? 2.0 : 4.0) * core_period;
  endfunction

  // ring_out carries the slot's start bit and zeros elsewhere
  function automatic void idle_ring_bit(longint cycle);
    longint offset;
    offset = cycle - idle_slot_cycle;
    if (ring_out === (offset == 0)) begin
      if (offset == 0) idle_slots++;
    end else if (offset == 0) begin
      idle_problem(IDLE_RING, $sformatf("no EMPTY slot starts in clk_ring cycle %0d, %0d cycles after the slot before",
                                        cycle, RING_SLOT_CYCLES));
    end else if (offset > 0 && offset < RING_FRAME_BITS) begin
      idle_problem(IDLE_RING, $sformatf("bit %0d of the slot in clk_ring cycle %0d is %b, not an EMPTY slot's 0",
                                        RING_FRAME_BITS - 1 - offset, cycle, ring_out));
    end else begin
      idle_problem(IDLE_RING, $sformatf("ring_out %b between slots in clk_ring cycle %0d", ring_out, cycle));
    end
  endfunction

  // ring_in carries nothing but the returned EMPTY slots
  function automatic void idle_host_frame(longint cycle);
    if (tx_current == null || tx_current.frame.kind == KIND_EMPTY || tx_current == idle_host_entry) return;
    idle_host_entry = tx_current;
    idle_problem(IDLE_HOST, $sformatf("ring_in carries %s in clk_ring cycle %0d", frame_text(tx_current.frame), cycle));
  endfunction

  always @(lane_data) begin
    if (idle_open) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (lane_data[16 * lane +: 16] !== IDLE_WORD) begin
          idle_problem(IDLE_LANES, $sformatf("lane_data changed, lane %0d to %04h", lane, lane_data[16 * lane +: 16]));
          break;
        end
      end
    end
  end

  always @(array_ctl) if (idle_open) idle_problem(IDLE_LINES, $sformatf("array_ctl changed to %06h", array_ctl));

  // every rise a whole period after the one before
  function automatic void idle_rise(int bit_index, realtime previous);
    real interval;
    real slack;
    interval = $realtime - previous;
    slack    = pin_timing ? FORWARD_PHASE : TIME_STEP;
    idle_rises[bit_index]++;
    idle_last_rise[bit_index] = $realtime;
    if (absolute(interval - forward_period(bit_index)) > slack)
      idle_problem(IDLE_CLOCKS, $sformatf("%s rose %0.3f ns after its previous rise, expected %0.3f ns",
                                          forward_name(bit_index), interval, forward_period(bit_index)));
  endfunction

  function automatic void open_idle();
    idle_start = $realtime;
    idle_open  = 1'b1;
    for (int q = 0; q < 4; q++) begin
      idle_rises[q]         = 0;
      idle_rises[q + 4]     = 0;
      idle_last_rise[q]     = word_rise[q];
      idle_last_rise[q + 4] = col_rise[q];
    end
    if (array_ctl !== '0) idle_problem(IDLE_LINES, $sformatf("array_ctl %06h as the window opens", array_ctl));
  endfunction

  function automatic void judge_idle();
    real length;
    real slack;
    int  fewest;
    int  most;
    length = idle_end - idle_start;
    slack  = pin_timing ? FORWARD_PHASE : TIME_STEP;
    for (int b = 0; b < 8; b++) begin
      fewest = int'($floor(length / forward_period(b)));
      most   = int'($ceil(length / forward_period(b)));
      if (idle_rises[b] < fewest || idle_rises[b] > most)
        idle_problem(IDLE_CLOCKS, $sformatf("%s rose %0d times, expected %0d to %0d", forward_name(b),
                                            idle_rises[b], fewest, most));
      if (idle_end - idle_last_rise[b] > forward_period(b) + slack)
        idle_problem(IDLE_CLOCKS, $sformatf("%s last rose %0.3f ns before the window's end", forward_name(b),
                                            idle_end - idle_last_rise[b]));
    end
    $display("BENCH: idle window %0.3f to %0.3f ns: %0d EMPTY slot, %0d lane words, %0d clk_word_out[0] and %0d clk_col_out[0] rises; faults on ring_out %0d, ring_in %0d, lanes %0d, array_ctl %0d, forwarded clocks %0d",
             idle_start, idle_end, idle_slots, idle_lane_words, idle_rises[0], idle_rises[4], idle_problems[IDLE_RING],
             idle_problems[IDLE_HOST], idle_problems[IDLE_LANES], idle_problems[IDLE_LINES], idle_problems[IDLE_CLOCKS]);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endfunction

  // +plant_window=idle_access, idle_reset or idle_ring_reset puts an
  // access, an rst_n pulse or a ring_rst_n pulse into the window, to show
  // its checks failing. The access is a STATUS read answered in the
  // window's slot and a second one sent in it.
  task automatic idle_window();
    longint slot;
    if (!rst_n || !ring_rst_n || host_queue.size() > 0 || host_outstanding.size() > 0)
      fail("bench: idle window asked for in a reset or with host requests open");
    for (int q = 0; q < 4; q++)
      if (in_burst[q] || rows_pending[q].size() > 0) fail("bench: idle window asked for in a burst");
    slot = last_slot_cycle + (plant_window == "idle_access" ? 3 : 1) * RING_SLOT_CYCLES;
    while (slot - IDLE_LEAD <= ring_cycle) slot += RING_SLOT_CYCLES;
    idle_slot_cycle  = slot;
    idle_first_cycle = slot - IDLE_LEAD;
    adc_held         = 1'b1;
    if (plant_window == "idle_access") queue_status();

    wait_ring_until(idle_first_cycle);
    open_idle();
    if (plant_window == "idle_access") queue_status();
    if (plant_window == "idle_reset") begin
      wait_ring(20);
      pulse_core_reset(400.0);
    end
    if (plant_window == "idle_ring_reset") begin
      wait_ring(2);
      pulse_ring_reset(200.0);
    end
    wait_ring_until(idle_first_cycle + RING_SLOT_CYCLES);
    idle_end  = $realtime;
    idle_open = 1'b0;

    // the last ring_out bit is read one edge later with pin timing
    wait_ring(1);
    adc_held = 1'b0;
    judge_idle();
  endtask

  // ---------------------------------------------------------------
  // Readout window
  // ---------------------------------------------------------------

  // The readout window runs over whole rows of one burst, from the
  // capture of conversion 0 of row READOUT_FIRST to that of the burst's
  // last row. Shadow writes are queued behind START. The first is
  // carried out a slot after START and answered two slots later, about
  // 13.5 us into the burst, so the burst is 20 rows long to hold that
  // answer also at 160 MHz.
  //
  // The bench times rows and packets from its own row sequence, which
  // steps 34 clk_col cycles a row once the burst has begun. A row's
  // capture therefore counts as on time only where array_ctl followed
  // that sequence, and a packet only where its header and CRC words
  // were found at the time the sequence gives.
  localparam int  READOUT_ROWS   = 5;
  localparam int  READOUT_FRAMES = 4;
  localparam int  READOUT_FIRST  = 2;
  localparam int  READOUT_LEAST  = 12;
  localparam int  ROW_CYCLES     = 136;
  localparam real ROW_SLACK      = 0.5;

  realtime pedestal_ack_times[$];

  function automatic void judge_readout(burst_config config_now);
    int        rows;
    int        count;
    int        off_sequence;
    int        unchecked;
    int        headers;
    int        lacking;
    int        acknowledged;
    realtime   start;
    realtime   stop;
    real       gap;
    real       slack;
    string     answers;
    row_record record;

    rows  = config_now.rows * config_now.frames;
    count = rows - 1 - READOUT_FIRST;
    if (count < READOUT_LEAST) begin
      fail($sformatf("readout window: burst %0d has %0d rows, %0d needed for %0d window rows from row %0d",
                     config_now.serial, rows, READOUT_LEAST + READOUT_FIRST + 1, READOUT_LEAST, READOUT_FIRST));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      if (readout_records[q].size() != rows) begin
        fail($sformatf("readout window: quarter %0d started %0d of the %0d rows of burst %0d", q,
                       readout_records[q].size(), rows, config_now.serial));
        return;
      end
    end
    start = readout_records[0][READOUT_FIRST].capture_time[0];
    stop  = readout_records[0][rows - 1].capture_time[0];
    if (start <= 0.0 || stop <= start) begin
      fail($sformatf("readout window: rows %0d and %0d of burst %0d not captured", READOUT_FIRST, rows - 1,
                     config_now.serial));
      return;
    end

    // rows back to back in every quarter
    slack        = pin_timing ? FORWARD_SKEW : ROW_SLACK;
    off_sequence = 0;
    for (int q = 0; q < 4; q++) begin
      for (int index = READOUT_FIRST; index < rows; index++) begin
        record = readout_records[q][index];
        gap    = record.capture_time[0] - readout_records[q][index - 1].capture_time[0];
        if (absolute(gap - ROW_CYCLES * core_period) > slack) begin
          off_sequence++;
          fail($sformatf("readout window: quarter %0d frame %0d row %0d captured %0.3f ns after the row before, expected %0d clk_core cycles (%0.3f ns)",
                         q, record.frame, record.row, gap, ROW_CYCLES, ROW_CYCLES * core_period));
        end
      end
      for (int index = READOUT_FIRST - 1; index < rows; index++) begin
        record = readout_records[q][index];
        if (record.line_faults > 0) begin
          off_sequence++;
          fail($sformatf("readout window: quarter %0d frame %0d row %0d left the row sequence in %0d of its clk_col cycles, so its capture is not %0d clk_core cycles after the row before",
                         q, record.frame, record.row, record.line_faults, ROW_CYCLES));
        end
      end
    end
    if (absolute(stop - start - count * ROW_CYCLES * core_period) > slack)
      fail($sformatf("readout window: %0.3f ns long, expected %0d rows of %0d clk_core cycles", stop - start, count,
                     ROW_CYCLES));

    // one packet a row
    unchecked = 0;
    for (int index = READOUT_FIRST; index < rows - 1; index++) begin
      for (int q = 0; q < 4; q++) begin
        record = readout_records[q][index];
        if (record.packets != 1) begin
          unchecked++;
          fail($sformatf("readout window: quarter %0d frame %0d row %0d checked in %0d packets, expected 1",
                         q, record.frame, record.row, record.packets));
        end
      end
    end
    headers = 0;
    foreach (packet_headers[i])
      if (packet_headers[i] >= start && packet_headers[i] < stop) headers++;
    if (headers != count)
      fail($sformatf("readout window: %0d packet headers found on time from %0.3f to %0.3f ns, expected %0d",
                     headers, start, stop, count));

    // no row stalled
    lacking = 0;
    for (int index = READOUT_FIRST; index < rows - 1; index++) begin
      record = readout_records[0][index];
      if (!record.latency_met || !record.spacing_met) begin
        lacking++;
        if (lacking == 1)
          fail($sformatf("readout window: the packet of frame %0d row %0d was not both %0d clk_core cycles after conversion 31 and %0d after the packet before",
                         record.frame, record.row, ROW_LATENCY, ROW_CYCLES));
      end
    end
    if (lacking > 1) fail($sformatf("readout window: %0d of %0d rows lack their packet timing", lacking, count));

    // shadow writes answered while the rows run
    acknowledged = 0;
    answers      = "";
    foreach (pedestal_ack_times[i]) begin
      if (pedestal_ack_times[i] >= start && pedestal_ack_times[i] < stop) begin
        acknowledged++;
        answers = {answers, $sformatf(" %0.3f", pedestal_ack_times[i])};
      end
    end
    if (acknowledged == 0)
      fail($sformatf("readout window: no pedestal write acknowledged from %0.3f to %0.3f ns", start, stop));

    $display("BENCH: readout window over rows %0d to %0d of burst %0d: %0d captures off the row sequence, %0d quarter rows not checked once, %0d of %0d headers on time, %0d rows without their packet timing, %s",
             READOUT_FIRST, rows - 2, config_now.serial, off_sequence, unchecked, headers, count, lacking,
             acknowledged > 0 ? {"pedestal writes acknowledged at", answers, " ns"} : "no pedestal write acknowledged");
    $display("FIGURE readout_start_ns %0.3f", start);
    $display("FIGURE readout_end_ns %0.3f", stop);
    $display("FIGURE readout_rows %0d", count);
    $display("FIGURE readout_shadow_writes %0d", acknowledged);
  endfunction

  // The writes go to the half that the pending SWAP leaves as shadow
  // at the burst's first row. +plant_window=short_burst runs two frames
  // and +plant_window=late_writes queues the writes after the burst, to
  // show the window checks failing.
  task automatic run_readout(logic [15:0] ratio);
    burst_config config_now;
    configure(READOUT_ROWS, plant_window == "short_burst" ? 2 : READOUT_FRAMES, ratio, 4);
    launch_burst(config_now);
    readout_burst = config_now.serial;
    if (plant_window != "late_writes") queue_pedestals(swap_pending ? active_half : 1 - active_half);
    wait_burst(config_now);
    if (plant_window == "late_writes") queue_pedestals(1 - active_half);
    judge_readout(config_now);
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

    // idle, then the core answers as before it
    idle_window();
    queue_status();
    expect_access(KIND_READ, ADDR_LOST, 0, KIND_ACK, 16'(lost_expected), 16'hFFFF);
    wait_host_idle();

    // readout, whose shadow writes load the next pedestals
    run_readout(random_ratio());
    wait_host_idle();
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
    int          first_target;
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
    // at seven phases of clk_ring against the row and three clk_ring
    // cycles. The first target leaves room, from the first row, for a
    // frame already on ring_in and for the request ending five cycles
    // before the boundary.
    first_target = int'($ceil((RING_LEAD_CYCLES + 6) * ring_period / (136 * core_period)));
    for (int i = 0; i < 21; i++) begin
      target = first_target + (i % 7);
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
      start = ring_free_cycle(3);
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
    start = ring_free_cycle(3);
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
      realtime fall_time;
      realtime release_time;
      wait_host_idle();
      fall_cycle   = ring_cycle + 60;
      core_reset_times(ring_time_of(fall_cycle) + 41.0, 400.0, fall_time, release_time);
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
      start = ring_free_cycle(3);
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
        // with pin timing each phase is read just before its end
        for (int i = 0; i < 16; i++) begin
          @(posedge clk_core);
          #(pin_timing ? core_period / 2.0 - 0.01 : core_period / 4.0);
          if (clk_word_out !== 4'hF || clk_col_out !== 4'hF) wrong++;
          @(negedge clk_core);
          #(pin_timing ? core_period / 2.0 - 0.01 : core_period / 4.0);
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

    // a READ of LOST overtaken by a removal while it waits
    lost_order_rounds();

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
    start = ring_free_cycle(4);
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
  // BURST tail
  // ---------------------------------------------------------------

  // returns once the line checker has taken the cycle after a
  // clk_col_out edge as the given state (and cycle of the row). With
  // pin timing the checker takes a cycle one edge late, so the cycle
  // that has just started is the one its state leads to.
  task automatic wait_line_cycle(int state, int cycle, output realtime edge_time);
    realtime limit;
    int      now_state;
    int      now_cycle;
    limit = $realtime + 100_000.0;
    do begin
      @(posedge clk_col_out[0]);
      edge_time = $realtime;
      #2;
      now_state = line_state[0];
      now_cycle = line_cycle[0];
      if (pin_timing) begin
        now_cycle = seq_cycle[0];
        if (in_burst[0])
          now_state = (seq_frame[0] == current_burst[0].frames - 1 && seq_row[0] == current_burst[0].rows - 1) ?
                      LINES_LAST_ROW : LINES_BURST;
        else
          now_state = burst_before[0] ? LINES_TAIL : LINES_IDLE;
      end
    end while (!(now_state == state && (state == LINES_TAIL || now_cycle == cycle)) && $realtime < limit);
    if ($realtime >= limit) fail($sformatf("line state %0d cycle %0d never reached", state, cycle));
  endtask

  task automatic test_burst_tail();
    burst_config first;
    burst_config follower;
    ring_request request;
    realtime     last_row;
    realtime     crc_due;
    int          rows;
    int          accepted_at;
    int          refused_at;

    bring_up();
    choose_rich_columns(1);
    load_pedestals();
    request_swap(KIND_ACK);

    // one row, several frames, both ends of ARRAY_LAT
    run_burst(1, 1, random_ratio(), 2);
    run_burst(2, 4, random_ratio(), 15);
    run_burst(1, 3, random_ratio(), 2);
    run_burst(1, 1, random_ratio(), 15);

    // START swept over the last CRC word, one clk_ring cycle per burst,
    // up to the first one accepted. The burst is long enough to place the
    // earliest START frame, 12 cycles before the CRC word, behind a frame
    // already on ring_in.
    rows = int'($ceil(((RING_LEAD_CYCLES + 13) * ring_period / core_period - 146.0) / 136.0));
    configure(rows < 8 ? 8 : rows, 1, random_ratio(), 2);
    accepted_at = 99;
    refused_at  = -99;
    for (int offset = -12; offset <= 4 && accepted_at == 99; offset++) begin
      launch_burst(first);
      wait_started(first);
      last_row = first.first_row_time + (first.rows * first.frames - 1) * 136 * core_period;
      crc_due  = last_row + (4 * first.lat + 274) * core_period;
      request = start_request(1'b1);
      request.label = $sformatf("START %0d clk_ring cycles from the last CRC word", offset);
      follower = request.start_config;
      inject_request(request, start_for_end(crc_due + offset * ring_period));
      wait_request(request);
      if (request.done && request.response.kind == KIND_ACK) accepted_at = offset;
      if (request.done && request.response.kind == KIND_ERROR) refused_at = offset;
      wait_burst(first);
    end

    if (accepted_at == 99) begin
      fail("no START accepted up to 4 clk_ring cycles after the last CRC word");
    end else begin
      wait_started(follower);
      $display("BENCH: earliest START accepted at %0d clk_ring cycles from the last CRC word (last bit %0.1f ns from it); next burst %0d clk_col cycles after the BURST tail",
               accepted_at, request.sent_end_time - first.last_crc_time,
               int'((follower.first_row_time - last_row) / (4 * core_period)) - 35);
      if (refused_at != accepted_at - 1)
        fail($sformatf("START sweep saw no refusal right before the accepted one (refused at %0d, accepted at %0d)",
                       refused_at, accepted_at));
      wait_burst(follower);
    end
    wait_core(200);

    for (int q = 0; q < 4; q++) begin
      if (tail_cycles[q] != bursts_ended[q] || bursts_ended[q] < 6)
        fail($sformatf("quarter %0d: %0d BURST tail cycles checked for %0d burst ends", q, tail_cycles[q],
                       bursts_ended[q]));
    end
  endtask

  task automatic test_tail_reset();
    burst_config config_now;
    realtime     edge_time;
    int          row_cycles[3];
    int          met_row;
    int          met_tail;
    int          released[4];

    bring_up();
    choose_rich_columns(1);
    load_pedestals();
    request_swap(KIND_ACK);
    run_burst(1, 1, random_ratio(), 4);
    configure(2, 2, random_ratio(), 4);
    met_row  = resets_met[LINES_LAST_ROW];
    met_tail = resets_met[LINES_TAIL];
    for (int q = 0; q < 4; q++) released[q] = release_cycles[q];

    // rst_n alone in the last row
    row_cycles = '{0, 17, 33};
    foreach (row_cycles[i]) begin
      launch_burst(config_now);
      wait_started(config_now);
      wait_line_cycle(LINES_LAST_ROW, row_cycles[i], edge_time);
      #(edge_time + (i + 0.5) * core_period - $realtime);
      pulse_core_reset(400.0);
      wait_ring(6);
      queue_status();
      wait_host_idle();
    end

    // rst_n in each clk_core cycle of the tail cycle
    for (int phase = 0; phase < 4; phase++) begin
      launch_burst(config_now);
      wait_started(config_now);
      wait_line_cycle(LINES_TAIL, 0, edge_time);
      #(edge_time + (phase + 0.5) * core_period - $realtime);
      pulse_core_reset(400.0);
      wait_ring(6);
      queue_status();
      wait_host_idle();
    end

    // an undisturbed burst after the resets
    run_burst(2, 1, random_ratio(), 4);

    if (resets_met[LINES_LAST_ROW] - met_row != 3)
      fail($sformatf("rst_n met the last row %0d times, expected 3", resets_met[LINES_LAST_ROW] - met_row));
    if (resets_met[LINES_TAIL] - met_tail != 4)
      fail($sformatf("rst_n met the tail cycle %0d times, expected 4", resets_met[LINES_TAIL] - met_tail));
    for (int q = 0; q < 4; q++) begin
      if (release_cycles[q] - released[q] != 7)
        fail($sformatf("quarter %0d: %0d first cycles after rst_n checked, expected 7", q,
                       release_cycles[q] - released[q]));
    end
  endtask

  // ---------------------------------------------------------------
  // New request at the end of an action cut by ring_rst_n
  // ---------------------------------------------------------------

  // At either grade a request sent after ring_rst_n reaches the core a
  // whole frame after the release, long after any core action taken
  // before it has ended. Here clk_core is slowed to about 40 clk_ring
  // periods for four rises, so that a STATUS read cut by ring_rst_n is
  // still in the core when a SWAP sent after the release is raised: the
  // read is taken at slow rise 2 and acknowledged at rise 3, and the
  // SWAP's request rises before rise 3. The core leaves its acknowledge
  // state at the next rise with the SWAP's request already synchronized,
  // and must carry out the SWAP with its own command.
  task automatic test_late_request();
    ring_request cut_read;
    ring_request swap;
    longint      start;
    realtime     first_rise;
    realtime     slow_start;
    real         slow_period;
    realtime     raised;

    bring_up();
    queue_status();
    wait_host_idle();

    // slow rise 0 comes 5.5 clk_ring cycles after the read is raised
    start       = ring_free_cycle(3);
    first_rise  = ring_time_of(start + QUEUE_CYCLES + 1) + 5.5 * ring_period;
    slow_start  = core_fall_from(first_rise - 20.0 * ring_period - core_period);
    slow_period = 2.0 * (first_rise - slow_start);
    void'(switch_core_period(slow_start, slow_period));
    void'(switch_core_period(first_rise + 3.0 * slow_period + 1.0, core_period));

    cut_read = status_request();
    cut_read.label = "STATUS cut by ring_rst_n";
    inject_request(cut_read, start);

    // ring_rst_n from between slow rises 0 and 1 to a quarter of the slow
    // period after rise 1
    wait_ring_until(start + QUEUE_CYCLES + 31);
    #37;
    pulse_ring_reset(200.0);
    if (ring_fall_time <= first_rise || ring_fall_time >= first_rise + 2.0 * slow_period)
      fail("bench: ring_rst_n not between slow clk_core rises 0 and 2");
    hold_rows   = RESET_ROWS;
    hold_frames = RESET_FRAMES;
    hold_ratio  = RESET_RATIO;
    hold_lat    = RESET_LAT;

    // SWAP sent right after the release, raised between slow rises 2 and 3
    swap = new_request(KIND_WRITE, 0, ADDR_SWAP, 16'd1, "SWAP raised as the cut read ends");
    swap.is_swap = 1'b1;
    swap.swaps_at_send = swaps_seen;
    swap_possible = 1'b1;
    start = ring_cycle + 2;
    inject_request(swap, start);
    raised = ring_time_of(start + QUEUE_CYCLES + 1);
    if (raised <= first_rise + 2.0 * slow_period || raised >= first_rise + 3.0 * slow_period)
      fail("bench: SWAP not raised between slow clk_core rises 2 and 3");
    wait_request(swap);
    $display("BENCH: SWAP raised at %0.1f ns, slow clk_core rises at %0.1f, %0.1f, %0.1f and %0.1f ns, answered %s",
             raised, first_rise, first_rise + slow_period, first_rise + 2.0 * slow_period,
             first_rise + 3.0 * slow_period, swap.done ? kind_name(swap.response.kind) : "nothing");

    // STATUS shows the swap pending
    queue_status();
    wait_host_idle();
  endtask

  // ---------------------------------------------------------------
  // LOST read queued while a removal overtakes it
  // ---------------------------------------------------------------

  // A READ of LOST waits behind a write for node 5 while a frame with lap
  // set is removed, and must answer the count at its own arrival.
  localparam int FAR_NODE    = 5;
  localparam int FAR_SOURCE  = 3;
  localparam int ORDER_READ  = 4;
  localparam int ORDER_LAP   = 5;

  task automatic lost_order_round(int slot_gap);
    ring_request frames[6];
    ring_frame_t sent;
    ring_frame_t answer;
    longint      start[6];
    longint      push[6];
    longint      leave[6];
    longint      first;
    longint      slot;
    int          queue[$];
    int          ahead;
    int          removed_full;
    int          removed_before;
    int          expected_count;
    int          index;
    logic [15:0] expected;

    wait_host_idle();
    wait_ring(4 * RING_SLOT_CYCLES);

    // the READ is queued slot_gap cycles before a slot starts
    first = ring_free_cycle(3);
    start[ORDER_READ] = first + ORDER_READ * (RING_FRAME_BITS + 1);
    start[ORDER_READ] += ((last_slot_cycle - start[ORDER_READ] - QUEUE_CYCLES - slot_gap) % RING_SLOT_CYCLES
                          + RING_SLOT_CYCLES) % RING_SLOT_CYCLES;
    for (int k = 0; k < 6; k++) begin
      start[k] = start[ORDER_READ] + (k - ORDER_READ) * (RING_FRAME_BITS + 1);
      push[k]  = start[k] + QUEUE_CYCLES;
    end

    for (int k = 0; k < ORDER_READ; k++) begin
      frames[k] = loose_frame(KIND_WRITE, 1'b0, FAR_NODE, 16'h0040 + 16'(k), 16'h5A50 + 16'(k),
                              $sformatf("write %0d to node 5", k));
      frames[k].frame.src = 4'(FAR_SOURCE);
    end
    frames[ORDER_READ] = loose_frame(KIND_READ, 1'b0, 0, ADDR_LOST, 16'd0, "READ of LOST behind node 5");
    frames[ORDER_READ].frame.src = 4'(FAR_SOURCE);
    frames[ORDER_READ].frame.tag = 3'd5;
    frames[ORDER_LAP] = loose_frame(KIND_ACK, 1'b1, 4, 16'h0040, 16'h0000, "ACK that went round");

    // two-frame queue, one slot every 64 cycles, removal when full
    removed_full = 0;
    removed_before = 0;
    ahead = -1;
    slot = last_slot_cycle + RING_SLOT_CYCLES;
    for (int k = 0; k < 6; k++) begin
      while (slot <= push[k]) begin
        if (queue.size() > 0) leave[queue.pop_front()] = slot;
        slot += RING_SLOT_CYCLES;
      end
      leave[k] = -1;
      if (frames[k].frame.lap || queue.size() == 2) begin
        if (!frames[k].frame.lap) removed_full++;
        if (k < ORDER_READ) removed_before++;
      end else begin
        if (k == ORDER_READ && queue.size() == 1) ahead = queue[0];
        queue.push_back(k);
      end
    end
    while (queue.size() > 0) begin
      leave[queue.pop_front()] = slot;
      slot += RING_SLOT_CYCLES;
    end
    if (ahead < 0 || leave[ORDER_READ] < 0) begin
      fail("bench: READ of LOST not queued behind a frame for node 5");
      return;
    end
    if (leave[ahead] <= push[ORDER_LAP]) begin
      fail("bench: READ of LOST reaches the head before the lap frame is removed");
      return;
    end
    expected_count = lost_expected + removed_before;
    expected = 16'(expected_count);

    slot_log_frame.delete();
    slot_log_cycle.delete();
    slot_log_on = 1'b1;
    for (int k = 0; k < 6; k++) inject_request(frames[k], start[k]);
    wait_ring_until(leave[ORDER_READ] + RING_FRAME_BITS + 2);
    slot_log_on = 1'b0;
    lost_expected += removed_full;

    // ring_out carries the kept frames in their slots, then the answer
    index = 0;
    for (int k = 0; k < 6; k++) begin
      if (leave[k] < 0) continue;
      if (k == ORDER_READ) begin
        sent = make_frame(KIND_ACK, 1'b1, 4'(FAR_SOURCE), 4'd0, frames[k].frame.tag, ADDR_LOST, expected);
      end else begin
        sent = frames[k].frame;
        sent.lap = 1'b1;
      end
      if (index >= slot_log_frame.size()) begin
        fail($sformatf("lost_order: no slot on ring_out for %s", frames[k].label));
      end else begin
        answer = slot_log_frame[index];
        if (answer !== sent || slot_log_cycle[index] != leave[k])
          fail($sformatf("lost_order: slot at cycle %0d carried %s, expected %s at cycle %0d",
                         slot_log_cycle[index], frame_text(answer), frame_text(sent), leave[k]));
      end
      index++;
    end
    for (int i = index; i < slot_log_frame.size(); i++)
      fail($sformatf("lost_order: unexpected frame at cycle %0d: %s", slot_log_cycle[i],
                     frame_text(slot_log_frame[i])));

    $display("BENCH: READ of LOST queued at cycle %0d behind write %0d, which left at %0d; lap frame removed at %0d; answer at %0d, expected %0d",
             push[ORDER_READ], ahead, leave[ahead], push[ORDER_LAP], leave[ORDER_READ], expected_count);
  endtask

  task automatic lost_order_rounds();
    lost_order_round(lost_gap);
    lost_order_round(lost_gap + 2);
    wait_host_idle();
    wait_ring(4 * RING_SLOT_CYCLES);
    expect_access(KIND_READ, ADDR_LOST, 0, KIND_ACK, 16'(lost_expected), 16'hFFFF);
  endtask

  task automatic test_lost_order();
    bring_up();
    lost_order_rounds();
  endtask

  // ---------------------------------------------------------------
  // rst_n released at every phase of clk_core
  // ---------------------------------------------------------------

  localparam real SWEEP_STEP = 0.25;

  task automatic test_reset_sweep();
    int      steps;
    real     offset;
    realtime release_time;
    realtime limit;
    longint  first, last, nominal;
    longint  edges_before[4];
    longint  errors_before;
    int      edge_number;
    bit      on_time;
    string   note;

    bring_up();
    output_xcheck = 1'b1;
    steps = int'($floor(core_period / SWEEP_STEP - 1.0e-6)) + 1;
    for (int step = 0; step < steps; step++) begin
      offset = step * SWEEP_STEP;
      for (int q = 0; q < 4; q++) edges_before[q] = release_edges[q];
      errors_before = idle_errors;
      @(posedge clk_core);
      #(core_period / 4.0);
      sweep_release = 1'b0;
      rst_n = 1'b0;
      #400.0;
      @(posedge clk_core);
      #(offset);
      sweep_release = 1'b1;
      release_time  = $realtime;
      rst_n = 1'b1;
      nominal = core_seen(release_time, first, last);

      // dividers from the edge that took the release; word_rise holds
      // the first rise until one clk_word period later
      limit = release_time + 12 * core_period;
      while (word_rise[0] <= release_time && $realtime < limit) @(posedge clk_core);
      on_time = 1'b0;
      for (longint cycle = first; cycle <= last; cycle++)
        if (absolute(word_rise[0] - core_rise_of(cycle + 4) - forward_rise_delay) <= FORWARD_SKEW) on_time = 1'b1;
      edge_number = int'($floor((word_rise[0] - forward_rise_delay - core_rise_of(nominal)) / core_period + 0.5)) + 1;
      if (word_rise[0] <= release_time) begin
        fail($sformatf("sweep step %0d: clk_word_out did not rise after rst_n", step));
      end else begin
        if (!on_time)
          fail($sformatf("sweep step %0d: clk_word_out first rose at clk_core edge %0d, expected 5 (%0d edges may take rst_n)",
                         step, edge_number, last - first + 1));
        for (int q = 0; q < 4; q++)
          if (absolute(word_rise[q] - word_rise[0]) > FORWARD_SKEW || absolute(col_rise[q] - word_rise[0]) > FORWARD_SKEW)
            fail($sformatf("sweep step %0d: clk_word_out[%0d] or clk_col_out[%0d] started apart from clk_word_out[0]",
                           step, q, q));
      end

      // reset word, then the idle word, and quiet array lines
      wait_core(12);
      for (int q = 0; q < 4; q++)
        if (release_edges[q] != edges_before[q] + 1)
          fail($sformatf("sweep step %0d: quarter %0d lanes not checked at the first clk_word_out edge", step, q));
      if (idle_errors != errors_before) fail($sformatf("sweep step %0d: wrong lane words after the release", step));
      if (array_ctl !== '0) fail($sformatf("sweep step %0d: array_ctl %06h after the release", step, array_ctl));
      note = "";
      if (first < nominal) note = ", the edge before may take it";
      if (last > nominal) note = ", the next edge may take it";
      $display("BENCH: sweep step %0d: rst_n %0.2f ns after a clk_core rise, clk_word_out from edge %0d%s", step,
               offset, edge_number, note);
    end
    sweep_release = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // rst_n asserted at every phase of the dividers
  // ---------------------------------------------------------------

  // Each fall is placed at an offset from a clk_core rise at which the
  // dividers hold a given state. The offsets span a whole period around
  // the rise in ASSERT_STEP steps, so that in every state the fall
  // meets the dividers' and gates' clock edges at either corner, however
  // long its path to them.
  localparam real ASSERT_STEP = 0.01;
  localparam real ASSERT_HOLD = 400.0;

  bit      phase_watch = 1'b0;
  realtime phase_start[8] = '{8{-1.0}};
  real     phase_shortest[8];
  real     step_shortest;

  for (genvar b = 0; b < 8; b++) begin : g_phase_watch
    always @(forwarded_clocks[b]) begin
      real width;
      width = $realtime - phase_start[b];
      if (phase_watch && phase_start[b] >= 0.0) begin
        if (width < phase_shortest[b]) phase_shortest[b] = width;
        if (width < step_shortest) step_shortest = width;
      end
      phase_start[b] = $realtime;
    end
  end

  // The state at a rise is the one that the rise before it put on the
  // pins, read there half a period after its forwarding delay. It comes
  // back every four rises.
  task automatic phase_edge(int phase, real offset, output realtime target);
    realtime rise;
    real     delay;
    delay = pin_timing ? forward_rise_delay : 0.0;
    forever begin
      rise = core_rise_from($realtime + TIME_STEP);
      #(rise + delay + core_period / 2.0 - $realtime);
      if ({clk_col_out[0], clk_word_out[0]} === 2'(phase)) begin
        target = rise + core_period;
        while (target + offset < $realtime + TIME_STEP) target = target + 4 * core_period;
        return;
      end
    end
  endtask

  // With pin timing the release lies half a period from the edge at
  // which the synchronizer takes it, so that the restart is judged at
  // one edge.
  function automatic realtime sweep_release_time(realtime earliest);
    real lead;
    if (!pin_timing) return reset_release_time(earliest, 1'b0);
    lead = core_sync_ns - core_reset_ns + core_period / 2.0;
    lead = lead - core_period * $floor(lead / core_period);
    return core_rise_from(earliest) + lead;
  endfunction

  task automatic test_assert_sweep();
    int      steps;
    int      step;
    real     offset;
    real     least;
    realtime target;
    realtime fall_time;
    realtime limit;

    bring_up();
    output_xcheck = 1'b1;
    if (pin_timing && (forward_rise_delay <= 0.0 || forward_rise_delay >= core_period))
      fail($sformatf("bench: forwarding delay %0.3f ns is outside one clk_core period", forward_rise_delay));
    steps = int'($floor(core_period / ASSERT_STEP - 1.0e-6)) + 1;
    least = core_period - (pin_timing ? FORWARD_PHASE : 0.01);
    foreach (phase_shortest[b]) phase_shortest[b] = 1.0e9;
    phase_watch = 1'b1;
    step = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int index = 0; index < steps; index++) begin
        offset = index * ASSERT_STEP - core_period / 2.0;
        phase_edge(phase, offset, target);
        #(target + offset - $realtime);
        step_shortest = 1.0e9;
        sweep_release = 1'b1;
        fall_time     = $realtime;
        rst_n = 1'b0;

        #(ASSERT_HOLD);
        if (clk_word_out !== '0 || clk_col_out !== '0)
          fail($sformatf("assert step %0d: clk_word_out %04b clk_col_out %04b with rst_n held", step, clk_word_out,
                         clk_col_out));
        #(sweep_release_time($realtime) - $realtime);
        sweep_release = 1'b0;
        rst_n = 1'b1;

        limit = $realtime + 12 * core_period;
        while (clk_word_out[0] !== 1'b1 && $realtime < limit) @(posedge clk_core);
        if (clk_word_out[0] !== 1'b1) fail($sformatf("assert step %0d: clk_word_out did not start again", step));
        wait_core(4);
        $display("BENCH: assert step %0d: divider phase %0d, rst_n fell at %0.3f ns, %0.3f ns from a clk_core rise; shortest forwarded phase %0.3f ns",
                 step, phase, fall_time, offset, step_shortest);
        step++;
      end
    end
    phase_watch = 1'b0;

    for (int b = 0; b < 8; b++) begin
      $display("BENCH: assert sweep: %s shortest phase %0.3f ns", forward_name(b), phase_shortest[b]);
      if (phase_shortest[b] < least)
        fail($sformatf("assert sweep: %s had a phase of %0.3f ns, less than %0.3f ns", forward_name(b),
                       phase_shortest[b], least));
    end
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
      "burst_tail":  test_burst_tail();
      "tail_reset":  test_tail_reset();
      "late_request": test_late_request();
      "lost_order":  test_lost_order();
      "reset_sweep": test_reset_sweep();
      "assert_sweep": test_assert_sweep();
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
    void'($value$plusargs("lost_gap=%d", lost_gap));
    bad_model       = $test$plusargs("bad_model");
    plant_late      = $test$plusargs("plant_late_stimulus");
    void'($value$plusargs("plant_window=%s", plant_window));
    trace_crossings = $test$plusargs("trace_crossings");
    pin_timing = $test$plusargs("pin_timing");
    void'($value$plusargs("core_sync_ns=%f", core_sync_ns));
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("ring_sync_ns=%f", ring_sync_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    timing_state = timing_state ^ 32'(seed);
    setup_clocks();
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
      burst_before[q] = 1'b0;
      release_due[q] = 1'b0;
      line_state[q] = LINES_IDLE;
      line_cycle[q] = 0;
      bursts_ended[q] = 0;
      tail_cycles[q] = 0;
      release_cycles[q] = 0;
      resets_met[q] = 0;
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

    $display("BENCH: test %s, seed %0d, clk_core %0.4f ns, clk_ring %0.4f ns from %0.3f ns", test_name, seed,
             core_period, ring_period, ring_phase);
    if (pin_timing)
      $display("BENCH: pin timing; synchronizer clocks %0.3f ns (core) and %0.3f ns (ring) after their pins, reset inputs %0.3f ns and %0.3f ns",
               core_sync_ns, ring_sync_ns, core_reset_ns, ring_reset_ns);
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
