diff -ruN a/rtl/bluestem_pcc.sv b/rtl/bluestem_pcc.sv
--- a/rtl/bluestem_pcc.sv
+++ b/rtl/bluestem_pcc.sv
@@ -144,6 +144,7 @@
   logic        ref_filled;
   logic        range_error;
   logic        ref_error;
+  logic        fetch_error;
   logic [13:0] ref_start;
   logic [13:0] ref_dist;
   logic        ref_dist_valid;
@@ -273,6 +274,7 @@
     .ref_filled(ref_filled),
     .range_error(range_error),
     .ref_error(ref_error),
+    .fetch_error(fetch_error),
     .ref_start(ref_start),
     .ref_dist(ref_dist),
     .ref_dist_valid(ref_dist_valid)
@@ -292,6 +294,7 @@
     .ref_filled(ref_filled),
     .range_error(range_error),
     .ref_error(ref_error),
+    .fetch_error(fetch_error),
     .pointer_advance(pointer_advance),
     .slot_busy(slot_busy),
     .start_event(start_event),
@@ -563,7 +566,7 @@
     .alignment_lost(alignment_lost),
     .lane_i_overflow(lane_i_overflow),
     .lane_q_overflow(lane_q_overflow),
-    .ref_error(ref_error),
+    .ref_error(ref_error || fetch_error),
     .dec_overflow(dec_overflow),
     .range_error(range_error),
     .ref_start(ref_start),
diff -ruN a/rtl/pcc_lock_monitor.sv b/rtl/pcc_lock_monitor.sv
--- a/rtl/pcc_lock_monitor.sv
+++ b/rtl/pcc_lock_monitor.sv
@@ -88,8 +88,9 @@
   assign lock_condition = error_level < lock_level && ring_level >= RING_LOCK_LOW && ring_level <= RING_LOCK_HIGH;
   assign unlock_condition = error_level > unlock_level || ring_level < RING_UNLOCK_LOW || ring_level > RING_UNLOCK_HIGH;
 
+  // the state is also reset at the stop, so that it never shows in the next run's start cycle
   always_ff @(posedge clk) begin
-    if (clear) begin
+    if (clear || !run_active) begin
       locked <= 1'b0;
     end else if (state_update) begin
       if (locked) begin
diff -ruN a/rtl/pcc_ref_window.sv b/rtl/pcc_ref_window.sv
--- a/rtl/pcc_ref_window.sv
+++ b/rtl/pcc_ref_window.sv
@@ -19,6 +19,7 @@
   output logic        ref_filled,
   output logic        range_error,
   output logic        ref_error,
+  output logic        fetch_error,
   output logic [13:0] ref_start,
   output logic [13:0] ref_dist,
   output logic        ref_dist_valid
@@ -166,6 +167,13 @@
   logic        word_crossing;
   logic [3:0]  next_symbol;
 
+  // Fetch guard. At a word crossing the reader enters word fetch_addr - 1 and fetches fetch_addr, so the
+  // distance from the writer to the first symbol entered must stay within the measurement's bounds. This
+  // catches a writer that stops, which no pointer change would ever measure.
+  logic [13:0] crossing_dist;
+
+  assign crossing_dist = writer_position - {fetch_addr - 11'd1, 3'd0};
+
   // the reader takes the core reset through a register of its own, a cycle late, so that neither the
   // core reset tree nor the run-start clear term shared by the datapath reaches its paths
   logic reader_rst_n;
@@ -191,7 +199,10 @@
       first_pending <= 1'b0;
       symbol_addr <= '0;
       ref_symbol <= '0;
+      fetch_error <= 1'b0;
     end else begin
+      fetch_error <= run_active && slot_start && word_crossing
+                  && (crossing_dist < DISTANCE_MIN || crossing_dist > DISTANCE_MAX);
       // the macro output is sampled two cycles after the read, and reads are at least two cycles apart
       read_wait <= read_issue;
       read_return <= read_wait && !run_start;
diff -ruN a/rtl/pcc_ring_node.sv b/rtl/pcc_ring_node.sv
--- a/rtl/pcc_ring_node.sv
+++ b/rtl/pcc_ring_node.sv
@@ -51,14 +51,18 @@
   assign request_complete = ring_in_frame && !frame_first && !frame_passing && !frame_discard
                          && byte_index == 3'd5;
 
+  // The frame bit is followed through the reset, and the node leaves reset discarding, so a frame that
+  // began while the node was in reset is ignored whole and never parsed from its middle.
+  always_ff @(posedge clk) begin
+    frame_seen <= ring_in_frame;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      frame_seen <= 1'b0;
       frame_passing <= 1'b0;
-      frame_discard <= 1'b0;
+      frame_discard <= 1'b1;
       byte_index <= '0;
     end else begin
-      frame_seen <= ring_in_frame;
       if (frame_first) begin
         frame_passing <= !frame_ours;
         frame_discard <= frame_ours && response_due;
diff -ruN a/rtl/pcc_run_ctrl.sv b/rtl/pcc_run_ctrl.sv
--- a/rtl/pcc_run_ctrl.sv
+++ b/rtl/pcc_run_ctrl.sv
@@ -12,6 +12,7 @@
   input  logic ref_filled,
   input  logic range_error,
   input  logic ref_error,
+  input  logic fetch_error,
   input  logic pointer_advance,
   input  logic slot_busy,
   output logic start_event,
@@ -71,8 +72,10 @@
             drain_count <= '0;
           end
         end
+        // The fetch guard is raised only during a run, so it ends the run here and is left out of the
+        // start condition.
         RUN: begin
-          if (stop) begin
+          if (stop || fetch_error) begin
             state <= FINISH;
             run_active <= 1'b0;
           end else begin
