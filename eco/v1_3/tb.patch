--- a/tb/bluestem_pcc_tb.sv
+++ b/tb/bluestem_pcc_tb.sv
@@ -243,10 +243,17 @@
     end
   end
 
+  // a slip stretches one low phase of ring_clk, which moves the edges that follow
+  real ring_slip = 0.0;
+
   initial begin
     #(start_phase(4, 50.0));
     forever begin
       #(ring_period / 2.0) ring_clk = ~ring_clk;
+      if (!ring_clk && ring_slip > 0.0) begin
+        #(ring_slip);
+        ring_slip = 0.0;
+      end
     end
   end
 
@@ -284,6 +291,7 @@
   // transmit stream and the mirror of what the window holds since rst_tx_n
   longint tx_sent = 0;
   int tx_valid_period = 1;
+  int tx_pause = 0;
   byte unsigned written[$];
   longint written_base = 0;
   bit tx_seeking = 1;
@@ -293,7 +301,8 @@
   always @(negedge tx_clk) begin
     automatic logic [3:0] symbol = symbols[wrap(tx_sent, SYMBOL_MAX)];
     automatic logic marker = (wrap(tx_sent, TX_MARKER_PERIOD) == 0);
-    automatic logic valid = (wrap(tx_sent, tx_valid_period) == 0);
+    automatic logic valid = (wrap(tx_sent, tx_valid_period) == 0) && tx_pause == 0;
+    if (tx_pause > 0) tx_pause--;
     tx_symbol = symbol;
     tx_marker = marker;
     tx_valid = valid;
@@ -636,15 +645,32 @@
     logic [31:0] count;
     logic [31:0] data;
     int made;
-    int symbols;
-    int index;
-    int mismatches;
     if (!run_open) fail("close without a run");
     wait_status(RUNNING, 0, timeout_us, "run stop");
     reg_read(DEC_COUNT, count);
     reg_read(START_INDEX, data);
     if (int'(data[31:16]) != runs_seen) fail("next run started before the count was read");
     made = int'(count - run_count0);
+
+    // the dropped decisions are the newest ones that met a full buffer
+    repeat (200) @(posedge clk_core);
+    if (dec_valid) fail("decisions left in the buffer");
+    if (received.size() - run_received0 != made - run_drop_count)
+      fail($sformatf("%0d decisions made, %0d dropped, %0d transferred", made, run_drop_count,
+                     received.size() - run_received0));
+    compare_run(runs_seen, made, capture_words);
+    run_open = 0;
+    run_count0 = count;
+    run_received0 = received.size();
+    run_drop_at = -1;
+    run_drop_count = 0;
+  endtask
+
+  // the model of the run from run_p0 and run_reference0 against the decisions received from run_received0
+  task automatic compare_run(int run, int made, int capture_words = 0);
+    int symbols;
+    int index;
+    int mismatches;
     symbols = made + 6;
     model.start_run(run_config);
     for (int k = 0; k < model.pairs_needed(symbols); k++) begin
@@ -664,19 +690,13 @@
     check_lock_reads(made);
     if (capture_words > 0) check_capture(capture_words);
 
-    // the dropped decisions are the newest ones that met a full buffer
-    repeat (200) @(posedge clk_core);
-    if (dec_valid) fail("decisions left in the buffer");
-    if (received.size() - run_received0 != made - run_drop_count)
-      fail($sformatf("%0d decisions made, %0d dropped, %0d transferred", made, run_drop_count,
-                     received.size() - run_received0));
     index = run_received0;
     mismatches = 0;
     for (int n = 0; n < made; n++) begin
       if (run_drop_at >= 0 && n >= run_drop_at && n < run_drop_at + run_drop_count) continue;
       if (received[index] != {8'(model.decisions[n].soft_i), 8'(model.decisions[n].soft_q)}) begin
         if (mismatches < 8)
-          $display("decision %0d of run %0d (drops from %0d): soft %0d %0d, model %0d %0d", n, runs_seen, run_drop_at,
+          $display("decision %0d of run %0d (drops from %0d): soft %0d %0d, model %0d %0d", n, run, run_drop_at,
                    $signed(received[index][15:8]), $signed(received[index][7:0]), model.decisions[n].soft_i,
                    model.decisions[n].soft_q);
         mismatches++;
@@ -684,14 +704,9 @@
       index++;
     end
     if (mismatches > 0) fail($sformatf("%0d of %0d decisions differ from the model", mismatches, made));
-    else $display("run %0d: %0d decisions match the model (x[0] at pair %0d, R0 %0d)", runs_seen, made, run_p0,
+    else $display("run %0d: %0d decisions match the model (x[0] at pair %0d, R0 %0d)", run, made, run_p0,
                   (run_reference0 - written_base) % 16384);
     runs_compared++;
-    run_open = 0;
-    run_count0 = count;
-    run_received0 = received.size();
-    run_drop_at = -1;
-    run_drop_count = 0;
   endtask
 
   // decision index of a count of received decisions, past the dropped ones
@@ -745,6 +760,7 @@
     tx_period = tx_ns;
     skew = 0;
     tx_valid_period = 1;
+    tx_pause = 0;
     dec_ready_mode = 0;
     run_open = 0;
     lock_log = 0;
@@ -1037,6 +1053,110 @@
     run_open = 0;
   endtask
 
+  // A writer that pauses for 500 edges is caught as the reader enters the last word written, well before
+  // the writer moves again. The next run starts at the first word after the pause, at the programmed delay.
+  localparam int PAUSE_EDGES = 500;
+
+  task automatic test_ref_pause();
+    int words;
+    int reached;
+    bring_up("base", 20.0, 40.0);
+    configure(64, 65536, 0, GAINS_RESET);
+    start_compared_run(ALL_ADAPT, 40.0);
+    for (int pause = 0; pause < 2; pause++) begin
+      wait_decisions(300, 100.0);
+
+      // the first pause starts at a word boundary, the second four symbols into a word
+      do @(posedge tx_clk); while ((written.size() - written_base) % 8 != 4 * pause);
+      tx_pause = PAUSE_EDGES;
+      words = tx_words;
+      wait_status(RUNNING, 0, 10.0, "run stop with the writer paused");
+      close_run(1.0);
+      reached = int'(run_reference0 - written_base) + model.decisions.size() + 6;
+      $display("ref_pause: writer paused after %0d words, the run used symbols up to %0d", words, reached - 1);
+      if (reached > 8 * words) fail($sformatf("run used symbol %0d, %0d words written", reached - 1, words));
+      if (reached < 8 * (words - 1))
+        fail($sformatf("run stopped at symbol %0d, before the last word written (%0d words)", reached - 1, words));
+      prepare_run();
+      expect_reg(FLAGS, 32'h7F, 32'h10, "reference error with the writer paused");
+      reg_write(FLAGS, 32'h10);
+      if (tx_pause == 0) fail("writer resumed before the next run was prepared");
+
+      open_run(2.0 * real'(PAUSE_EDGES) * tx_period / 1000.0);
+      if (tx_pause > 0) fail("run started while the writer was paused");
+      if (run_reference0 - written_base + ref_delay != 8 * (words + 1))
+        fail($sformatf("run after the pause started at R0 %0d, expected %0d", run_reference0 - written_base,
+                       8 * (words + 1) - ref_delay));
+    end
+    wait_decisions(300, 100.0);
+    stop_run();
+    expect_reg(FLAGS, 32'h7F, 0, "flags after the pauses");
+  endtask
+
+  // A transmit clock 0.25% slower than the lanes lets the reader gain a symbol every 400, and the reference
+  // error stops the run after about 1 ms, some 20,000 symbols in. ENABLE stays set, so the next run starts
+  // within a word of the stop, too soon for a STATUS read to see it. The two runs are told apart by the gap
+  // in the decisions, since the next run makes its first decision 7 slots after its start.
+  localparam real RUN_GAP_NS = 150.0;
+
+  task automatic test_ref_slow_tx();
+    logic [31:0] count;
+    longint first_p0;
+    longint first_reference0;
+    longint next_p0;
+    longint next_reference0;
+    int first_made;
+    int made;
+    int gaps;
+    bring_up("base", 20.0, 40.1);
+    configure(64, 65536, 0, GAINS_RESET);
+    start_compared_run(ALL_ADAPT, 40.0);
+    first_p0 = run_p0;
+    first_reference0 = run_reference0;
+
+    // The symbol table repeats within 16,384 symbols, so a word of the last lap would read as the word due.
+    // The stream skips a table entry well inside the run to make the laps differ.
+    wait_us(400.0);
+    @(posedge tx_clk);
+    tx_sent++;
+    open_run(1500.0);
+    next_p0 = run_p0;
+    next_reference0 = run_reference0;
+    expect_reg(FLAGS, 32'h7F, 32'h10, "reference error with the slow writer");
+    wait_decisions(200, 100.0);
+    reg_write(CTRL, ctrl_bits);
+    wait_status(RUNNING, 0, 5.0, "stop of the run after the reference error");
+    reg_read(DEC_COUNT, count);
+    made = int'(count - run_count0);
+    repeat (200) @(posedge clk_core);
+    if (received.size() - run_received0 != made)
+      fail($sformatf("%0d decisions made, %0d transferred", made, received.size() - run_received0));
+
+    gaps = 0;
+    first_made = -1;
+    for (int n = run_received0 + 1; n < received.size(); n++)
+      if (real'(transfer_time[n] - transfer_time[n-1]) > RUN_GAP_NS * 1000.0) begin
+        gaps++;
+        first_made = n - run_received0;
+      end
+    if (gaps != 1) fail($sformatf("%0d gaps in the decisions of two runs", gaps));
+    $display("ref_slow_tx: reference error after %0d decisions, %0d more in the next run", first_made,
+             made - first_made);
+
+    // both runs against the model, the first up to its stop
+    run_p0 = first_p0;
+    run_reference0 = first_reference0;
+    compare_run(runs_seen - 1, first_made);
+    run_received0 += first_made;
+    run_p0 = next_p0;
+    run_reference0 = next_reference0;
+    compare_run(runs_seen, made - first_made);
+    run_open = 0;
+    run_count0 = count;
+    run_received0 = received.size();
+    reg_write(FLAGS, 32'h10);
+  endtask
+
   // Each run after the first is started by rst_tx_n and a refill, so that the start follows a known word
   // pointer edge. The probe read of START_INDEX is placed at a swept delay after that edge, and x[0] is found
   // from the capture, whose first words are 2 x[1] to 2 x[4] at a unit step and a zero fraction.
@@ -1650,7 +1770,7 @@
           reset_pulse(rst_ring_n, 8.0 * ring_period);
         end
       join
-      // the node is still in reset for two cycles, so the first frame may pass as a fragment
+      // a frame that begins in the first two cycles after the reset is ignored, so the first may go unanswered
       ring_access(0, CHAN_EST0 + 8'(sweep % 4), 0, data, status);
       if (status == 2) ring_access(0, CHAN_EST0 + 8'(sweep % 4), 0, data, status);
       if (status != 0) fail($sformatf("access after rst_ring_n status %0d", status));
@@ -1682,6 +1802,81 @@
     stop_run();
   endtask
 
+  // Sends a frame whose first byte is taken at the given ring_clk edge after rst_ring_n rises, which it does
+  // between two edges, and collects what leaves the node until 30 cycles after the frame. Edge 1 is the first
+  // after the release, and edge 0 and earlier ones fall in the reset.
+  task automatic frame_after_ring_reset(logic [7:0] frame_bytes[$], int first_edge, real release_phase);
+    @(posedge ring_clk);
+    responses.delete();
+    rst_ring_n = 0;
+    fork
+      begin
+        repeat (8) @(posedge ring_clk);
+        #(ring_period * release_phase);
+        rst_ring_n = 1;
+      end
+      begin
+        repeat (7 + first_edge) @(posedge ring_clk);
+        send_frame(frame_bytes);
+      end
+    join
+    repeat (30) @(posedge ring_clk);
+  endtask
+
+  task automatic ignored_after_ring_reset(logic [7:0] frame_bytes[$], int first_edge, real release_phase);
+    frame_after_ring_reset(frame_bytes, first_edge, release_phase);
+    if (responses.size() != 0)
+      fail($sformatf("frame %h... begun at ring edge %0d after rst_ring_n: %0d frames out, the first %h",
+                     frame_bytes[0], first_edge, responses.size(), responses[0]));
+    expect_reg(REF_DELAY, 32'hFFFF_FFFF, ref_delay,
+               $sformatf("frame begun at ring edge %0d after rst_ring_n", first_edge));
+  endtask
+
+  // A frame that begins in the ring reset or before the third ring_clk edge after it is ignored whole. One
+  // that begins at the third edge is served, so the node takes an access in its first cycle out of reset.
+  // The long frame holds a write of REF_DELAY from its third byte on.
+  task automatic test_ring_reset_frame();
+    logic [7:0] long_frame[$] = {8'h2A, 8'hAA, 8'hAA, 8'h04, 8'h00, 8'h00, 8'h12, 8'h34, 8'h00, 8'h00, 8'h00, 8'h00,
+                                 8'h00, 8'h00};
+    logic [7:0] other_frame[$] = {8'h11, 8'hAA, 8'hAA, 8'h04, 8'h00, 8'h00, 8'h12, 8'h34, 8'h00, 8'h00, 8'h00, 8'h00,
+                                  8'h00, 8'h00};
+    logic [7:0] read_frame[$] = {8'h2A, 8'h11, 8'h00, 8'h00, 8'h00, 8'h00};
+    real phases[3] = '{0.1, 0.25, 0.4};
+    logic [7:0] frame[$];
+    bring_up("base", 20.0, 40.0);
+    ref_delay = 200;
+    reg_write(REF_DELAY, ref_delay);
+
+    foreach (phases[p]) begin
+      ignored_after_ring_reset(long_frame, 1, phases[p]);
+      ignored_after_ring_reset(long_frame, 0, phases[p]);
+      ignored_after_ring_reset(long_frame, -3, phases[p]);
+      ignored_after_ring_reset(other_frame, 1, phases[p]);
+      ignored_after_ring_reset(long_frame, 2, phases[p]);
+      ignored_after_ring_reset(read_frame, 1, phases[p]);
+      ignored_after_ring_reset(read_frame, 2, phases[p]);
+
+      // a read, a write and a frame for another node at the third edge
+      frame = {NODE, REF_DELAY, 8'h00, 8'h00, 8'h00, 8'h00};
+      frame_after_ring_reset(frame, 3, phases[p]);
+      if (responses.size() != 1 || responses[0] != {8'd7, NODE, REF_DELAY, ref_delay, 8'h00})
+        fail($sformatf("read at the third ring edge after rst_ring_n: %0d frames out, the first %h", responses.size(),
+                       responses[0]));
+      ref_delay = 200 + p + 1;
+      frame = {8'h80 | NODE, REF_DELAY, 8'h00, 8'h00, 8'h00, 8'(ref_delay)};
+      frame_after_ring_reset(frame, 3, phases[p]);
+      if (responses.size() != 1 || responses[0] != {8'd7, 8'h80 | NODE, REF_DELAY, ref_delay, 8'h00})
+        fail($sformatf("write at the third ring edge after rst_ring_n: %0d frames out, the first %h",
+                       responses.size(), responses[0]));
+      expect_reg(REF_DELAY, 32'hFFFF_FFFF, ref_delay, "write at the third ring edge");
+      frame = {8'h15, 8'h01, 8'h12, 8'h34, 8'h56, 8'h78};
+      frame_after_ring_reset(frame, 3, phases[p]);
+      if (responses.size() != 1 || responses[0] != {8'd6, 8'h00, 48'h1501_1234_5678})
+        fail($sformatf("frame for another node at the third ring edge after rst_ring_n: %0d frames out, the first %h",
+                       responses.size(), responses[0]));
+    end
+  endtask
+
   task automatic test_resets_all();
     bring_up("alt", 20.0, 40.0);
     configure(case_ref_delay, 65536, 0, GAINS_RESET);
@@ -1993,6 +2188,88 @@
     expect_reg(FLAGS, 32'hFF, 0, "flags after the run boundaries");
   endtask
 
+  // FAR_LOCK is 0 from a stop until the next run's own monitor locks. Each trial clears ENABLE in a locked
+  // run and sets it again, so that the next run starts at the first word pointer change after deskew aligns
+  // on the next marker pair. While idle the writer pauses for whole symbols, which places that change about
+  // 200 ns after the later marker leaves its pin, and a slip of ring_clk places the access of a STATUS read
+  // at a chosen delay from the change. The delay steps later after a read that finds the run not yet
+  // started and earlier after one that finds it running, so the reads gather at the start.
+  localparam int START_TRIALS = 12;
+  localparam real WORD_AFTER_MARKER = 200.0;
+  localparam real START_PROBE_STEP = 2.5;
+
+  task automatic test_lock_stop_status();
+    logic [31:0] data;
+    real frame_ns;
+    real word_ns;
+    real marker_pin;
+    real marker_q;
+    real word_edge;
+    real byte_time;
+    real next_fall;
+    real probe_delay = 30.0;
+    int pause;
+    int start_words;
+    int idle_reads = 0;
+    int run_reads = 0;
+    bring_up_low("lock9");
+    configure(case_ref_delay, 65536, 0, GAINS_RESET);
+    frame_ns = real'(marker_period) * lane_i_period;
+    word_ns = 8.0 * tx_period;
+    start_compared_run(ALL_ADAPT | LOCK_EN, 40.0);
+    for (int trial = 0; trial < START_TRIALS; trial++) begin
+      wait_far_lock(1, 40.0, "lock before the stop");
+      reg_write(CTRL, ctrl_bits);
+      close_run(5.0);
+      prepare_run();
+
+      // the marker pair of the first frame that leaves 8 us for the pause and the write of ENABLE
+      marker_pin = lane_i_marker_time + frame_ns * $ceil(($realtime + 8000.0 - lane_i_marker_time) / frame_ns);
+      marker_q = lane_q_marker_time + frame_ns * $floor((marker_pin - lane_q_marker_time) / frame_ns + 0.5);
+      if (marker_q > marker_pin) marker_pin = marker_q;
+      @(posedge tx_clk);
+      pause = int'($floor((marker_pin + WORD_AFTER_MARKER - tx_word_edge) / tx_period + 0.5)) % 8;
+      tx_pause = pause;
+      repeat (pause + 10) @(posedge tx_clk);
+      start_words = tx_words + int'($floor((marker_pin + WORD_AFTER_MARKER - tx_word_edge) / word_ns + 0.5));
+      word_edge = tx_word_edge + word_ns * real'(start_words - tx_words);
+      if (word_edge < marker_pin + WORD_AFTER_MARKER - 0.6 * tx_period ||
+          word_edge > marker_pin + WORD_AFTER_MARKER + 0.6 * tx_period)
+        fail($sformatf("word pointer change placed %0.1f ns after the marker", word_edge - marker_pin));
+      wait_us((marker_pin - 3000.0 - $realtime) / 1000.0);
+      reg_write(CTRL, ctrl_bits | ENABLE);
+
+      // the frame's first byte leaves on a falling edge, PROBE_LEAD ahead of the access
+      byte_time = word_edge + probe_delay - PROBE_LEAD;
+      @(posedge ring_clk);
+      next_fall = $realtime + ring_period / 2.0;
+      ring_slip = (byte_time - next_fall) - ring_period * $floor((byte_time - next_fall) / ring_period);
+      do @(negedge ring_clk); while ($realtime + ring_period < byte_time - 1.0);
+      reg_read(STATUS, data);
+      $display("lock_stop_status trial %0d: STATUS %h read %0.1f ns after the word pointer change", trial, data,
+               probe_delay);
+      if (data[RUNNING] && data[FAR_LOCK])
+        fail($sformatf("STATUS %h at the start of a run, before its own monitor can lock", data));
+      if (data[RUNNING]) begin
+        run_reads++;
+        probe_delay -= START_PROBE_STEP;
+      end else begin
+        idle_reads++;
+        probe_delay += START_PROBE_STEP;
+      end
+
+      open_run(5.0);
+      if (run_reference0 - written_base + ref_delay != 8 * start_words)
+        fail($sformatf("run started at R0 %0d, expected %0d from the placed word pointer change",
+                       run_reference0 - written_base, 8 * start_words - ref_delay));
+    end
+    wait_far_lock(1, 40.0, "lock after the last start");
+    stop_run();
+    $display("lock_stop_status: %0d reads before the start and %0d in the run, none with FAR_LOCK", idle_reads,
+             run_reads);
+    if (idle_reads == 0 || run_reads == 0) fail("the STATUS reads did not straddle the run starts");
+  endtask
+
   // each reset alone in mid-lock, and an access in the first ring cycle after it ends
   task automatic test_lock_resets();
     string names[5] = '{"rst_ring_n", "rst_lane_i_n", "rst_lane_q_n", "rst_tx_n", "rst_core_n"};
@@ -2889,6 +3166,8 @@
       "lock_walk": return 1000.0;
       "lock_events": return 1200.0;
       "lock_resets": return 800.0;
+      "lock_stop_status": return 1500.0;
+      "ref_slow_tx": return 1600.0;
       "refwin": return 800.0;
       "start_index": return 800.0;
       "deskew_phase": return 2000.0;
@@ -2930,6 +3209,10 @@
       "lock_levels": fork test_lock_levels(); join
       "lock_edges": fork test_lock_edges(); join
       "lock_outer": fork test_lock_outer(); join
+      "ref_pause": fork test_ref_pause(); join
+      "ref_slow_tx": fork test_ref_slow_tx(); join
+      "ring_reset_frame": fork test_ring_reset_frame(); join
+      "lock_stop_status": fork test_lock_stop_status(); join
       default: fail({"unknown test ", name});
     endcase
   endtask
