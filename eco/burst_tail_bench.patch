--- a/tb/models/sg13g2_sdfrbpq_1.v
+++ b/tb/models/sg13g2_sdfrbpq_1.v
@@ -0,0 +1,24 @@
+// ---------------------------------------------------------------
+// sg13g2_sdfrbpq_1.v : scan flop model for zero-delay simulation
+// ---------------------------------------------------------------
+module sg13g2_sdfrbpq_1 (
+  output reg  Q,
+  input  wire CLK,
+  input  wire D,
+  input  wire RESET_B,
+  input  wire SCD,
+  input  wire SCE
+);
+
+  // The kit's model takes its reset through the delayed net of a
+  // $recrem check. The bench simulator leaves that net undriven, so the
+  // flop would stay in reset for good.
+  always @(posedge CLK or negedge RESET_B) begin
+    if (!RESET_B) begin
+      Q <= 1'b0;
+    end else begin
+      Q <= SCE ? SCD : D;
+    end
+  end
+
+endmodule
--- a/tb/roc_tb.sv
+++ b/tb/roc_tb.sv
@@ -210,6 +210,21 @@
   row_record   last_record[4];
   bit          undecided_chain = 1'b0;
 
+  // BURST tail and rst_n
+  localparam int LINES_IDLE     = 0;
+  localparam int LINES_BURST    = 1;
+  localparam int LINES_LAST_ROW = 2;
+  localparam int LINES_TAIL     = 3;
+
+  bit          burst_before[4];
+  bit          release_due[4];
+  int          line_state[4];
+  int          line_cycle[4];
+  int          bursts_ended[4];
+  int          tail_cycles[4];
+  int          release_cycles[4];
+  int          resets_met[4];
+
   function automatic bit column_known(int quarter, int column, bit both);
     for (int h = 0; h < 2; h++) begin
       if (h == active_half || both) begin
@@ -279,10 +294,28 @@
   function automatic void control_step(int quarter, logic [5:0] lines, realtime when);
     logic [5:0] expected;
     int         slot;
+    bit         tail;
+
+    // BURST follows the sequence one clk_col cycle late as well
+    tail = burst_before[quarter];
+    burst_before[quarter] = 1'b0;
+    line_cycle[quarter]   = seq_cycle[quarter];
+    if (release_due[quarter]) begin
+      release_due[quarter] = 1'b0;
+      release_cycles[quarter]++;
+      if (lines[5] !== 1'b0) control_error(quarter, "BURST high in the first clk_col cycle after rst_n");
+    end
+
     if (!in_burst[quarter]) begin
-      if (lines == 6'b000000) return;
+      line_state[quarter] = tail ? LINES_TAIL : LINES_IDLE;
+      if (tail) tail_cycles[quarter]++;
+      if (lines == {tail, 5'b00000}) return;
       if (lines != 6'b100111) begin
-        control_error(quarter, $sformatf("lines %06b outside a burst", lines));
+        if (tail)
+          control_error(quarter, $sformatf("cycle after the last row of burst %0d: lines %06b, expected 100000",
+                                           current_burst[quarter].serial, lines));
+        else
+          control_error(quarter, $sformatf("lines %06b outside a burst", lines));
         return;
       end
       while (burst_taken[quarter] < bursts.size() && bursts[burst_taken[quarter]].revoked)
@@ -301,6 +334,10 @@
       seq_cycle[quarter] = 0;
     end
 
+    line_state[quarter] = (seq_frame[quarter] == current_burst[quarter].frames - 1 &&
+                           seq_row[quarter] == current_burst[quarter].rows - 1) ? LINES_LAST_ROW : LINES_BURST;
+    burst_before[quarter] = 1'b1;
+
     expected = {1'b1, seq_cycle[quarter] == 33, seq_cycle[quarter] == 32,
                 seq_cycle[quarter] == 0 && seq_row[quarter] == 0,
                 seq_cycle[quarter] == 0, seq_cycle[quarter] < 32};
@@ -325,6 +362,7 @@
         seq_frame[quarter]++;
         if (seq_frame[quarter] == current_burst[quarter].frames) begin
           in_burst[quarter] = 1'b0;
+          bursts_ended[quarter]++;
         end
       end
     end
@@ -903,6 +941,7 @@
       current_row[q]   = null;
       in_burst[q]      = 1'b0;
       last_record[q]   = null;
+      burst_before[q]  = 1'b0;
     end
     foreach (bursts[b]) begin
       if (!bursts[b].started) bursts[b].revoked = 1'b1;
@@ -923,6 +962,25 @@
     work_lat      = RESET_LAT;
   endfunction
 
+  // BURST cleared by rst_n itself, with clk_col stopped
+  always @(negedge rst_n) begin
+    int state;
+    state = line_state[0];
+    #1;
+    if (bench_armed && !rst_n && !test_mode) begin
+      resets_met[state]++;
+      for (int q = 0; q < 4; q++) begin
+        if (array_ctl[6 * q + 5] !== 1'b0) control_error(q, "BURST still high 1 ns after rst_n fell");
+        line_state[q] = LINES_IDLE;
+      end
+    end
+  end
+
+  always @(posedge rst_n) begin
+    if (bench_armed && !test_mode)
+      for (int q = 0; q < 4; q++) release_due[q] = 1'b1;
+  end
+
   // outputs held quiet while rst_n is low
   always @(negedge rst_n) begin
     #300;
@@ -1724,6 +1782,9 @@
     if (handshake_errors > 0) fail($sformatf("%0d pedestal handshake errors", handshake_errors));
     $display("BENCH: %0d rows checked, %0d swaps seen, %0d word errors, least corner-turn margin %0d",
              rows_checked, swaps_seen, word_errors, margin_min);
+    $display("BENCH: BURST checked in %0d tail cycles after %0d burst ends and in %0d first cycles after rst_n; rst_n met BURST %0d times in other rows, %0d in a last row, %0d in a tail cycle",
+             tail_cycles[0], bursts_ended[0], release_cycles[0], resets_met[LINES_BURST],
+             resets_met[LINES_LAST_ROW], resets_met[LINES_TAIL]);
   endtask
 
   // ===============================================================
@@ -2510,6 +2571,143 @@
   endtask
 
   // ---------------------------------------------------------------
+  // BURST tail
+  // ---------------------------------------------------------------
+
+  // returns once the line checker has taken the cycle after a
+  // clk_col_out edge as the given state (and cycle of the row)
+  task automatic wait_line_cycle(int state, int cycle, output realtime edge_time);
+    realtime limit;
+    limit = $realtime + 100_000.0;
+    do begin
+      @(posedge clk_col_out[0]);
+      edge_time = $realtime;
+      #2;
+    end while (!(line_state[0] == state && (state == LINES_TAIL || line_cycle[0] == cycle)) &&
+               $realtime < limit);
+    if ($realtime >= limit) fail($sformatf("line state %0d cycle %0d never reached", state, cycle));
+  endtask
+
+  task automatic test_burst_tail();
+    burst_config first;
+    burst_config follower;
+    ring_request request;
+    realtime     last_row;
+    realtime     crc_due;
+    int          accepted_at;
+    int          refused_at;
+
+    bring_up();
+    choose_rich_columns(1);
+    load_pedestals();
+    request_swap(KIND_ACK);
+
+    // one row, several frames, both ends of ARRAY_LAT
+    run_burst(1, 1, random_ratio(), 2);
+    run_burst(2, 4, random_ratio(), 15);
+    run_burst(1, 3, random_ratio(), 2);
+    run_burst(1, 1, random_ratio(), 15);
+
+    // START swept over the last CRC word, one clk_ring cycle per burst,
+    // up to the first one accepted. The burst is long enough for the
+    // 48 clk_ring cycles of the START frame.
+    configure(8, 1, random_ratio(), 2);
+    accepted_at = 99;
+    refused_at  = -99;
+    for (int offset = -12; offset <= 4 && accepted_at == 99; offset++) begin
+      launch_burst(first);
+      wait_started(first);
+      last_row = first.first_row_time + (first.rows * first.frames - 1) * 136 * core_period;
+      crc_due  = last_row + (4 * first.lat + 274) * core_period;
+      request = start_request(1'b1);
+      request.label = $sformatf("START %0d clk_ring cycles from the last CRC word", offset);
+      follower = request.start_config;
+      inject_request(request, start_for_end(crc_due + offset * ring_period));
+      wait_request(request);
+      if (request.done && request.response.kind == KIND_ACK) accepted_at = offset;
+      if (request.done && request.response.kind == KIND_ERROR) refused_at = offset;
+      wait_burst(first);
+    end
+
+    if (accepted_at == 99) begin
+      fail("no START accepted up to 4 clk_ring cycles after the last CRC word");
+    end else begin
+      wait_started(follower);
+      $display("BENCH: earliest START accepted at %0d clk_ring cycles from the last CRC word (last bit %0.1f ns from it); next burst %0d clk_col cycles after the BURST tail",
+               accepted_at, request.sent_end_time - first.last_crc_time,
+               int'((follower.first_row_time - last_row) / (4 * core_period)) - 35);
+      if (refused_at != accepted_at - 1)
+        fail($sformatf("START sweep saw no refusal right before the accepted one (refused at %0d, accepted at %0d)",
+                       refused_at, accepted_at));
+      wait_burst(follower);
+    end
+    wait_core(200);
+
+    for (int q = 0; q < 4; q++) begin
+      if (tail_cycles[q] != bursts_ended[q] || bursts_ended[q] < 6)
+        fail($sformatf("quarter %0d: %0d BURST tail cycles checked for %0d burst ends", q, tail_cycles[q],
+                       bursts_ended[q]));
+    end
+  endtask
+
+  task automatic test_tail_reset();
+    burst_config config_now;
+    realtime     edge_time;
+    int          row_cycles[3];
+    int          met_row;
+    int          met_tail;
+    int          released[4];
+
+    bring_up();
+    choose_rich_columns(1);
+    load_pedestals();
+    request_swap(KIND_ACK);
+    run_burst(1, 1, random_ratio(), 4);
+    configure(2, 2, random_ratio(), 4);
+    met_row  = resets_met[LINES_LAST_ROW];
+    met_tail = resets_met[LINES_TAIL];
+    for (int q = 0; q < 4; q++) released[q] = release_cycles[q];
+
+    // rst_n alone in the last row
+    row_cycles = '{0, 17, 33};
+    foreach (row_cycles[i]) begin
+      launch_burst(config_now);
+      wait_started(config_now);
+      wait_line_cycle(LINES_LAST_ROW, row_cycles[i], edge_time);
+      #(edge_time + (i + 0.5) * core_period - $realtime);
+      pulse_core_reset(400.0);
+      wait_ring(6);
+      queue_status();
+      wait_host_idle();
+    end
+
+    // rst_n in each clk_core cycle of the tail cycle
+    for (int phase = 0; phase < 4; phase++) begin
+      launch_burst(config_now);
+      wait_started(config_now);
+      wait_line_cycle(LINES_TAIL, 0, edge_time);
+      #(edge_time + (phase + 0.5) * core_period - $realtime);
+      pulse_core_reset(400.0);
+      wait_ring(6);
+      queue_status();
+      wait_host_idle();
+    end
+
+    // an undisturbed burst after the resets
+    run_burst(2, 1, random_ratio(), 4);
+
+    if (resets_met[LINES_LAST_ROW] - met_row != 3)
+      fail($sformatf("rst_n met the last row %0d times, expected 3", resets_met[LINES_LAST_ROW] - met_row));
+    if (resets_met[LINES_TAIL] - met_tail != 4)
+      fail($sformatf("rst_n met the tail cycle %0d times, expected 4", resets_met[LINES_TAIL] - met_tail));
+    for (int q = 0; q < 4; q++) begin
+      if (release_cycles[q] - released[q] != 7)
+        fail($sformatf("quarter %0d: %0d first cycles after rst_n checked, expected 7", q,
+                       release_cycles[q] - released[q]));
+    end
+  endtask
+
+  // ---------------------------------------------------------------
   // Partition at its own ports
   // ---------------------------------------------------------------
 
@@ -2539,6 +2737,8 @@
       "both_resets": test_both_resets();
       "ring_loop":   test_ring_loop();
       "idle_word":   test_idle_word();
+      "burst_tail":  test_burst_tail();
+      "tail_reset":  test_tail_reset();
       "partition_workload", "partition_stall", "partition_reset": test_partition();
       "model":       bring_up();
       default:       fail($sformatf("unknown test %s", name));
@@ -2561,6 +2761,14 @@
       samples_sent[q] = 0;
       control_errors[q] = 0;
       driven_record[q] = null;
+      burst_before[q] = 1'b0;
+      release_due[q] = 1'b0;
+      line_state[q] = LINES_IDLE;
+      line_cycle[q] = 0;
+      bursts_ended[q] = 0;
+      tail_cycles[q] = 0;
+      release_cycles[q] = 0;
+      resets_met[q] = 0;
       for (int s = 0; s < 16; s++) due_record[q][s] = null;
     end
     for (int b = 0; b < 8; b++) clock_change[b] = 0.0;
