diff -ruN a/rtl/pcc_lock_monitor.sv b/rtl/pcc_lock_monitor.sv
--- a/rtl/pcc_lock_monitor.sv
+++ b/rtl/pcc_lock_monitor.sv
@@ -16,6 +16,8 @@
 );
 
   localparam logic [17:0] ERROR_START = 18'd262080;
+  // the ring average starts on the lock band's lower bound, so that the error average decides the first lock
+  localparam logic [14:0] RING_START = 15'd10240;
   localparam logic [6:0]  RING_LOCK_LOW = 7'd40;
   localparam logic [6:0]  RING_LOCK_HIGH = 7'd56;
   localparam logic [6:0]  RING_UNLOCK_LOW = 7'd28;
@@ -28,7 +30,7 @@
   logic [11:0] metric;
   logic        outer;
   logic [17:0] error_average;
-  logic [12:0] ring_average;
+  logic [14:0] ring_average;
   logic [11:0] error_level;
   logic [6:0]  ring_level;
   logic        lock_condition;
@@ -69,20 +71,20 @@
     outer <= dec_index[3] || dec_index[2];
   end
 
-  // first-order averages over 64 decisions, six fraction bits each
+  // first-order averages, the error over 64 decisions and the ring over 256
   always_ff @(posedge clk) begin
     if (clear) begin
       error_average <= ERROR_START;
-      ring_average <= '0;
+      ring_average <= RING_START;
     end else if (average_update) begin
       error_average <= error_average + 18'(metric) - 18'(error_average[17:6]);
-      ring_average <= ring_average + {6'd0, outer, 6'd0} - 13'(ring_average[12:6]);
+      ring_average <= ring_average + {8'd0, outer, 6'd0} - 15'(ring_average[14:8]);
     end
   end
 
   // state, from the averages just written
   assign error_level = error_average[17:6];
-  assign ring_level = ring_average[12:6];
+  assign ring_level = ring_average[14:8];
   assign lock_condition = error_level < lock_level && ring_level >= RING_LOCK_LOW && ring_level <= RING_LOCK_HIGH;
   assign unlock_condition = error_level > unlock_level || ring_level < RING_UNLOCK_LOW || ring_level > RING_UNLOCK_HIGH;
 
@@ -102,7 +104,7 @@
 
   // the averages move only in the cycle after an update, or at a clear
   logic [17:0] error_seen;
-  logic [12:0] ring_seen;
+  logic [14:0] ring_seen;
   logic        move_allowed;
   logic        checking;
 
diff -ruN a/rtl/pcc_regs.sv b/rtl/pcc_regs.sv
--- a/rtl/pcc_regs.sv
+++ b/rtl/pcc_regs.sv
@@ -112,7 +112,7 @@
   logic [31:0] dec_count;
   logic [19:0] gains;
 
-  assign flag_set = {lock_lost, range_error, dec_overflow, ref_error, lane_q_overflow, lane_i_overflow, alignment_lost,
+  assign flag_set = {lock_lost && cfg_lock_en, range_error, dec_overflow, ref_error, lane_q_overflow, lane_i_overflow, alignment_lost,
                      skew_error};
   assign flag_clear = write_access && request_addr == ADDR_FLAGS ? request_data[7:0] : 8'd0;
   assign {cfg_trim_gain, cfg_ki, cfg_kp, cfg_mu_eq, cfg_mu_replica} = gains;
@@ -206,7 +206,7 @@
     case (request_addr)
       ADDR_ID: read_value = pcc_pkg::BLOCK_ID;
       ADDR_CTRL: read_value = {26'd0, cfg_lock_en, cfg_trim_en, cfg_loop_en, cfg_eq_adapt_en, cfg_adapt_en, cfg_enable};
-      ADDR_STATUS: read_value = {27'd0, far_lock && running, gate_open, running, ref_filled, aligned};
+      ADDR_STATUS: read_value = {27'd0, far_lock && running && cfg_lock_en, gate_open, running, ref_filled, aligned};
       ADDR_FLAGS: read_value = {24'd0, flags};
       ADDR_REF_DELAY: read_value = {18'd0, cfg_ref_delay};
       ADDR_REF_START: read_value = {18'd0, ref_start};
