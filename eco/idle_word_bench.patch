--- a/model/roc_model_pkg.sv
+++ b/model/roc_model_pkg.sv
@@ -151,6 +151,10 @@
 
   localparam int PACKET_WORDS = 66;
 
+  // lane words outside a packet
+  localparam logic [15:0] IDLE_WORD  = 16'hAAAA;
+  localparam logic [15:0] RESET_WORD = 16'h0000;
+
   function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [15:0] word);
     logic feedback;
     for (int b = 15; b >= 0; b--) begin
--- a/tb/roc_tb_pkg.sv
+++ b/tb/roc_tb_pkg.sv
@@ -132,4 +132,12 @@
     logic [15:0] data;
   endclass
 
+  // ===============================================================
+  // Pedestal handshake at the partition ports
+  // ===============================================================
+
+  int handshake_count    = 0;
+  int handshake_errors   = 0;
+  int handshake_wait_max = 0;
+
 endpackage
--- a/tb/roc_tb.sv
+++ b/tb/roc_tb.sv
@@ -330,6 +330,31 @@
     end
   endfunction
 
+  // Columns 0 to 3 and 252 to 255 of a quarter are pixel words 1 and 64
+  // of its lanes. In the lookalike burst their samples give the idle
+  // word, as (544 * 0x505) >> 4 = 0xAAAA.
+  localparam logic [11:0] LOOKALIKE_RATIO = 12'h505;
+  localparam int          LOOKALIKE_STEP  = 544;
+
+  int lookalike_burst = -1;
+
+  function automatic bit lookalike_column(int column);
+    return column < 4 || column >= 252;
+  endfunction
+
+  function automatic adc_sample_t lookalike_sample(row_record record, int column, adc_sample_t sample);
+    logic [11:0] low_pedestal;
+    if (!lookalike_column(column) || !record.known[column] || record.half_mode != 0) return sample;
+    if (record.ratio != LOOKALIKE_RATIO || ped_state[record.quarter][record.half][column][1] != 1)
+      return sample;
+    low_pedestal = ped_value[record.quarter][record.half][column][1];
+    if (int'(low_pedestal) + LOOKALIKE_STEP > 4095) return sample;
+    sample.high_sat = 1'b1;
+    sample.low_sat  = 1'b0;
+    sample.low      = 12'(int'(low_pedestal) + LOOKALIKE_STEP);
+    return sample;
+  endfunction
+
   task automatic drive_quarter(int quarter);
     int          slot;
     int          conversion;
@@ -349,6 +374,7 @@
         record.known[column] = column_known(quarter, column, record.need_both);
         hash   = sample_hash(record.seed, record.frame, record.row, 256 * quarter + column);
         sample = make_sample(hash, mix32(hash ^ 32'h5A5A0F0F), record.known[column]);
+        if (record.burst == lookalike_burst) sample = lookalike_sample(record, column, sample);
         record.samples[column] = sample;
         adc_high[12 * group +: 12] = sample.high;
         adc_low[12 * group +: 12]  = sample.low;
@@ -455,6 +481,23 @@
   // Lane monitor
   // ===============================================================
 
+  localparam int ROW_LATENCY = 20;
+
+  localparam int PHASE_QUIET      = 0;
+  localparam int PHASE_GAP        = 1;
+  localparam int PHASE_FIRST      = 2;
+  localparam int PHASE_BETWEEN    = 3;
+  localparam int PHASE_AFTER      = 4;
+  localparam int PHASE_RESET      = 5;
+  localparam int PHASES           = 6;
+
+  localparam int WRONG_IN_RESET   = 0;
+  localparam int WRONG_BEFORE     = 1;
+  localparam int WRONG_FIRST_EDGE = 2;
+  localparam int WRONG_OUTSIDE    = 3;
+  localparam int WRONG_KINDS      = 4;
+  localparam int WRONG_LIMIT      = 3;
+
   logic [15:0] packet_word[16][PACKET_WORDS];
   int          monitor_word = -1;
   realtime     header_time;
@@ -466,6 +509,39 @@
   int          rows_checked = 0;
   int          word_errors = 0;
 
+  bit          word_clock_seen[4];
+  bit          word_clock_noted[4];
+  bit          burst_gap = 1'b0;
+  int          idle_phase = PHASE_QUIET;
+  longint      idle_words[PHASES];
+  longint      idle_errors = 0;
+  int          wrong_shown[WRONG_KINDS];
+  longint      reset_words = 0;
+  longint      release_words[4];
+  int          release_edges[4];
+  longint      lookalike_words = 0;
+
+  function automatic string phase_name(int phase);
+    case (phase)
+      PHASE_GAP:     return "between packets";
+      PHASE_FIRST:   return "before the first burst";
+      PHASE_BETWEEN: return "between bursts";
+      PHASE_AFTER:   return "after the last burst";
+      PHASE_RESET:   return "after a reset in a burst";
+      default:       return "outside bursts";
+    endcase
+  endfunction
+
+  function automatic void lane_word_error(int lane, logic [15:0] expected, int kind, string when);
+    idle_errors++;
+    wrong_shown[kind]++;
+    if (wrong_shown[kind] <= WRONG_LIMIT)
+      fail($sformatf("lane %0d carries %04h %s, expected %04h", lane, lane_data[16 * lane +: 16], when,
+                     expected));
+  endfunction
+
+  // Packets are framed by time, because a header, pixel or CRC word can
+  // equal the idle word.
   always @(posedge clk_word_out[0]) begin
     realtime edge_time;
     edge_time = $realtime;
@@ -474,14 +550,18 @@
   end
 
   function automatic void lane_sample(realtime edge_time);
-    if (!bench_armed || !rst_n) begin
+    if (!bench_armed || !rst_n || test_mode) begin
       monitor_word = -1;
       return;
     end
     if (monitor_word < 0) begin
-      if (lane_data == '0) return;
+      if (!packet_due(edge_time)) begin
+        idle_sample();
+        return;
+      end
       monitor_word = 0;
       header_time  = edge_time;
+      burst_gap    = 1'b0;
     end
     for (int lane = 0; lane < 16; lane++) packet_word[lane][monitor_word] = lane_data[16 * lane +: 16];
     monitor_word++;
@@ -491,6 +571,70 @@
     end
   endfunction
 
+  // header due ROW_LATENCY clk_core cycles after the capture of conversion 31
+  function automatic bit packet_due(realtime edge_time);
+    realtime due;
+    if (rows_pending[0].size() == 0) return 1'b0;
+    if (rows_pending[0][0].capture_time[31] == 0.0) return 1'b0;
+    due = rows_pending[0][0].capture_time[31] + ROW_LATENCY * core_period;
+    return edge_time > due - core_period / 2.0;
+  endfunction
+
+  function automatic void idle_sample();
+    int phase;
+    phase = burst_gap ? PHASE_GAP : idle_phase;
+    for (int lane = 0; lane < 16; lane++) begin
+      if (lane_data[16 * lane +: 16] !== IDLE_WORD)
+        lane_word_error(lane, IDLE_WORD, WRONG_OUTSIDE, $sformatf("outside a packet (%s)", phase_name(phase)));
+    end
+    idle_words[phase] += 16;
+  endfunction
+
+  // RESET_WORD from rst_n up to the first rising clk_word_out[Q] after
+  // its release, IDLE_WORD at that edge
+  for (genvar q = 0; q < 4; q++) begin : g_word_clock
+    always @(posedge clk_word_out[q]) begin
+      if (rst_n && !test_mode) word_clock_seen[q] = 1'b1;
+    end
+  end
+
+  always @(negedge rst_n) begin
+    for (int q = 0; q < 4; q++) begin
+      word_clock_seen[q]  = 1'b0;
+      word_clock_noted[q] = 1'b0;
+    end
+  end
+
+  always @(posedge clk_core) begin
+    #2;
+    reset_lane_sample();
+  end
+
+  function automatic void reset_lane_sample();
+    int lane;
+    if (!bench_armed || test_mode) return;
+    for (int q = 0; q < 4; q++) begin
+      if (!rst_n || !word_clock_seen[q]) begin
+        for (int i = 0; i < 4; i++) begin
+          lane = 4 * q + i;
+          if (lane_data[16 * lane +: 16] !== RESET_WORD)
+            lane_word_error(lane, RESET_WORD, rst_n ? WRONG_BEFORE : WRONG_IN_RESET,
+                            rst_n ? "after rst_n before the first clk_word_out edge" : "during rst_n");
+        end
+        if (rst_n) release_words[q] += 4;
+        else reset_words += 4;
+      end else if (!word_clock_noted[q]) begin
+        word_clock_noted[q] = 1'b1;
+        release_edges[q]++;
+        for (int i = 0; i < 4; i++) begin
+          lane = 4 * q + i;
+          if (lane_data[16 * lane +: 16] !== IDLE_WORD)
+            lane_word_error(lane, IDLE_WORD, WRONG_FIRST_EDGE, "at the first clk_word_out edge after rst_n");
+        end
+      end
+    end
+  endfunction
+
   // pedestal options of one column and gain in one half
   function automatic int pedestal_options(int quarter, int half, int column, int gain,
                                           output logic [11:0] first, output logic [11:0] second);
@@ -696,7 +840,7 @@
     end
     latency = int'((header_time - record[0].capture_time[31]) / core_period);
     if (latency > row_latency_max) row_latency_max = latency;
-    if (latency != 20)
+    if (latency != ROW_LATENCY)
       fail($sformatf("row latency %0d clk_core cycles for frame %0d row %0d (header at %0.3f ns, conversion 31 captured at %0.3f ns, conversion 0 at %0.3f ns)",
                      latency, record[0].frame, record[0].row, header_time, record[0].capture_time[31],
                      record[0].capture_time[0]));
@@ -721,6 +865,10 @@
     previous_serial      = record[0].serial;
     previous_header_time = header_time;
     rows_checked++;
+    burst_gap            = !record[0].last_of_burst;
+    for (int lane = 0; lane < 16; lane++)
+      for (int word = 0; word < PACKET_WORDS; word++)
+        if (packet_word[lane][word] === IDLE_WORD) lookalike_words++;
 
     if (record[0].last_of_burst) begin
       foreach (bursts[b]) begin
@@ -747,6 +895,7 @@
     realtime now;
     now = $realtime;
     monitor_word = -1;
+    burst_gap    = 1'b0;
     for (int q = 0; q < 4; q++) begin
       rows_pending[q].delete();
       for (int s = 0; s < 16; s++) due_record[q][s] = null;
@@ -1563,6 +1712,16 @@
       end
     end
     $display("BENCH: %0d pedestal words written across a reset never settled by the pixels", unsettled);
+    for (int phase = 0; phase < PHASES; phase++)
+      if (idle_words[phase] > 0)
+        $display("BENCH: %0d lane words checked %s", idle_words[phase], phase_name(phase));
+    $display("BENCH: %0d lane words checked during rst_n, %0d after its release, %0d quarters started, %0d lane words wrong",
+             reset_words, release_words[0] + release_words[1] + release_words[2] + release_words[3],
+             release_edges[0] + release_edges[1] + release_edges[2] + release_edges[3], idle_errors);
+    $display("BENCH: %0d packet words equal to the idle word", lookalike_words);
+    $display("BENCH: %0d pedestal handshakes checked at the partition ports, longest wait %0d cycles, %0d errors",
+             handshake_count, handshake_wait_max, handshake_errors);
+    if (handshake_errors > 0) fail($sformatf("%0d pedestal handshake errors", handshake_errors));
     $display("BENCH: %0d rows checked, %0d swaps seen, %0d word errors, least corner-turn margin %0d",
              rows_checked, swaps_seen, word_errors, margin_min);
   endtask
@@ -2278,6 +2437,79 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Idle word outside packets and around rst_n
+  // ---------------------------------------------------------------
+
+  task automatic load_lookalike_pedestals();
+    ring_request request;
+    for (int q = 0; q < 4; q++) begin
+      for (int column = 0; column < 256; column++) begin
+        if (!lookalike_column(column)) continue;
+        for (int gain = 0; gain < 2; gain++) begin
+          request = pedestal_request(q, column, gain, 12'($urandom_range(0, 600)));
+          queue_request(request);
+        end
+      end
+    end
+    wait_host_idle();
+  endtask
+
+  task automatic test_idle_word();
+    burst_config config_now;
+    int          rows_before;
+    longint      reset_before;
+    longint      release_before;
+
+    bring_up();
+    idle_phase = PHASE_FIRST;
+    load_lookalike_pedestals();
+    request_swap(KIND_ACK);
+
+    // pixel words 1 and 64 of every lane equal the idle word
+    configure(3, 2, 16'(LOOKALIKE_RATIO), 4);
+    launch_burst(config_now);
+    lookalike_burst = config_now.serial;
+    wait_burst(config_now);
+    idle_phase = PHASE_BETWEEN;
+    wait_ring(20);
+    run_burst(2, 1, random_ratio(), 7);
+
+    // rst_n in the middle of the third packet of a burst of eight
+    configure(4, 2, random_ratio(), 5);
+    rows_before = rows_checked;
+    launch_burst(config_now);
+    while (rows_checked < rows_before + 2 || monitor_word < PACKET_WORDS / 2) @(posedge clk_core);
+    #(core_period / 3.0);
+    $display("BENCH: rst_n at word %0d of packet %0d of burst %0d", monitor_word, rows_checked - rows_before + 1,
+             config_now.serial);
+    reset_before   = reset_words;
+    release_before = release_words[0];
+    idle_phase     = PHASE_RESET;
+    pulse_core_reset(400.0);
+    wait_ring(6);
+    if (reset_words == reset_before || release_words[0] == release_before)
+      fail("lanes not sampled during and after the rst_n in the burst");
+    queue_status();
+    wait_host_idle();
+    run_burst(2, 1, random_ratio(), 4);
+    idle_phase = PHASE_AFTER;
+    wait_ring(20);
+
+    for (int phase = PHASE_GAP; phase < PHASES; phase++)
+      if (idle_words[phase] == 0) fail($sformatf("no lane word checked %s", phase_name(phase)));
+    for (int q = 0; q < 4; q++) begin
+      if (release_edges[q] != 2)
+        fail($sformatf("quarter %0d: %0d first clk_word_out edges after rst_n, expected 2", q,
+                       release_edges[q]));
+      if (release_words[q] == 0)
+        fail($sformatf("quarter %0d: lanes not sampled between rst_n release and clk_word_out", q));
+    end
+    if (lookalike_words < 2 * 16 * 6)
+      fail($sformatf("%0d packet words equal to the idle word, expected at least %0d", lookalike_words,
+                     2 * 16 * 6));
+  endtask
+
+  // ---------------------------------------------------------------
   // Partition at its own ports
   // ---------------------------------------------------------------
 
@@ -2306,6 +2538,7 @@
       "core_reset":  test_core_reset();
       "both_resets": test_both_resets();
       "ring_loop":   test_ring_loop();
+      "idle_word":   test_idle_word();
       "partition_workload", "partition_stall", "partition_reset": test_partition();
       "model":       bring_up();
       default:       fail($sformatf("unknown test %s", name));
@@ -2331,6 +2564,14 @@
       for (int s = 0; s < 16; s++) due_record[q][s] = null;
     end
     for (int b = 0; b < 8; b++) clock_change[b] = 0.0;
+    for (int q = 0; q < 4; q++) begin
+      word_clock_seen[q]  = 1'b0;
+      word_clock_noted[q] = 1'b0;
+      release_words[q]    = 0;
+      release_edges[q]    = 0;
+    end
+    for (int phase = 0; phase < PHASES; phase++) idle_words[phase] = 0;
+    for (int kind = 0; kind < WRONG_KINDS; kind++) wrong_shown[kind] = 0;
     foreach (ped_state[q, h, c, g]) ped_state[q][h][c][g] = 0;
 
     failures = self_check(bad_model);
--- a/tb/roc_handshake_bind.sv
+++ b/tb/roc_handshake_bind.sv
@@ -0,0 +1,82 @@
+// ---------------------------------------------------------------
+// roc_handshake_bind.sv : pedestal handshake checker at the partitions
+// ---------------------------------------------------------------
+// Bound to every roc_partition, so it watches the handshake at the
+// partitions' ports in RTL and at their instance pins in a netlist.
+// It stays out of the sign-off bench, which may not reach inside the
+// design; make check-handshake runs the bench with it.
+
+module roc_ped_handshake_check (
+  input logic        clk_core,
+  input logic        rst_n,
+  input logic        test_mode,
+  input logic        ped_req,
+  input logic [7:0]  ped_column,
+  input logic        ped_gain,
+  input logic [11:0] ped_data,
+  input logic        ped_ack
+);
+
+  import roc_tb_pkg::*;
+
+  // A free table cycle comes at least once a row (136 cycles).
+  localparam int ACK_LIMIT   = 272;
+  localparam int ERROR_LIMIT = 5;
+
+  logic  req_before = 1'b0;
+  logic  ack_before = 1'b0;
+  int    wait_cycles = 0;
+  int    errors = 0;
+  string instance_name;
+
+  initial instance_name = $sformatf("%m");
+
+  function automatic void handshake_error(string text);
+    handshake_errors++;
+    errors++;
+    if (errors <= ERROR_LIMIT) $display("BENCH ERROR: t=%0.3f ns %s: %s", $realtime, instance_name, text);
+  endfunction
+
+  // Values are taken as the partition samples them at its clk_core edge.
+  // A requester that is not clocked (the partition bench) may lower
+  // ped_req within the cycle in which ped_ack rose, so that pair of
+  // changes seen at one edge is taken to be in the legal order.
+  always @(posedge clk_core) begin
+    if (!rst_n || test_mode) begin
+      req_before  = 1'b0;
+      ack_before  = 1'b0;
+      wait_cycles = 0;
+    end else begin
+      if ($isunknown({ped_req, ped_ack}))
+        handshake_error($sformatf("ped_req %b ped_ack %b", ped_req, ped_ack));
+      if (ped_req && !req_before && $isunknown({ped_column, ped_gain, ped_data}))
+        handshake_error($sformatf("ped_req raised with column %h gain %b data %h", ped_column, ped_gain,
+                                  ped_data));
+      if (req_before && !ped_req && !ack_before && !ped_ack) handshake_error("ped_req fell before ped_ack");
+      if (!req_before && ped_req && (ack_before || ped_ack))
+        handshake_error("ped_req raised again before ped_ack fell");
+      if (!ack_before && ped_ack && !req_before) handshake_error("ped_ack raised without ped_req");
+      if (ack_before && !ped_ack && (req_before || ped_req))
+        handshake_error("ped_ack fell while ped_req was high");
+      if (!ack_before && ped_ack) handshake_count++;
+      wait_cycles = (ped_req && !ped_ack) ? wait_cycles + 1 : 0;
+      if (wait_cycles > handshake_wait_max) handshake_wait_max = wait_cycles;
+      if (wait_cycles == ACK_LIMIT)
+        handshake_error($sformatf("ped_req high for %0d cycles without ped_ack", ACK_LIMIT));
+      req_before = ped_req;
+      ack_before = ped_ack;
+    end
+  end
+
+endmodule
+
+bind roc_partition roc_ped_handshake_check u_ped_handshake_check (
+  .clk_core   (clk_core),
+  .rst_n      (rst_n),
+  .test_mode  (test_mode),
+  .ped_req    (ped_req),
+  .ped_column (ped_column),
+  .ped_gain   (ped_gain),
+  .ped_data   (ped_data),
+  .ped_ack    (ped_ack)
+);
