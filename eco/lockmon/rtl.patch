diff -ruN a/rtl/bluestem_pcc.sv b/rtl/bluestem_pcc.sv
--- a/rtl/bluestem_pcc.sv
+++ b/rtl/bluestem_pcc.sv
@@ -365,6 +365,12 @@
     .res_valid(res_valid)
   );
 
+  logic        cfg_lock_en;
+  logic [11:0] cfg_lock_level;
+  logic [11:0] cfg_unlock_level;
+  logic        far_locked;
+  logic        lock_lost;
+
   pcc_remod remod (
     .clk(clk_dp),
     .rst_n(core_rst_n),
@@ -372,6 +378,7 @@
     .slot_busy(slot_busy),
     .slot_cycle(slot_cycle),
     .cfg_adapt_en(cfg_adapt_en),
+    .remod_off(cfg_lock_en && !far_locked),
     .cfg_chan_est_re(cfg_chan_est_re),
     .cfg_chan_est_im(cfg_chan_est_im),
     .loop_theta(loop_theta),
@@ -450,6 +457,24 @@
     .dec_soft_im(dec_soft_im)
   );
 
+  // far-end lock monitor
+  pcc_lock_monitor lock_monitor (
+    .clk(clk_dp),
+    .rst_n(core_rst_n),
+    .run_start(run_start),
+    .run_active(run_active),
+    .slot_busy(slot_busy),
+    .slot_cycle(slot_cycle),
+    .error_valid(error_valid),
+    .error_re(error_re),
+    .error_im(error_im),
+    .dec_index(dec_index),
+    .lock_level(cfg_lock_level),
+    .unlock_level(cfg_unlock_level),
+    .locked(far_locked),
+    .lock_lost(lock_lost)
+  );
+
   pcc_capture capture (
     .clk_dp(clk_dp),
     .clk_free(clk_free),
@@ -513,6 +538,9 @@
     .cfg_eq_adapt_en(cfg_eq_adapt_en),
     .cfg_loop_en(cfg_loop_en),
     .cfg_trim_en(cfg_trim_en),
+    .cfg_lock_en(cfg_lock_en),
+    .cfg_lock_level(cfg_lock_level),
+    .cfg_unlock_level(cfg_unlock_level),
     .restart(restart),
     .cfg_ref_delay(cfg_ref_delay),
     .cfg_step(cfg_step),
@@ -547,7 +575,9 @@
     .cap_done(cap_done),
     .cap_data(cap_data),
     .dec_load(dec_load),
-    .dec_drop(dec_drop)
+    .dec_drop(dec_drop),
+    .far_lock(far_locked),
+    .lock_lost(lock_lost)
   );
 
 endmodule
diff -ruN a/rtl/pcc_lock_monitor.sv b/rtl/pcc_lock_monitor.sv
--- a/rtl/pcc_lock_monitor.sv
+++ b/rtl/pcc_lock_monitor.sv
@@ -0,0 +1,120 @@
+module pcc_lock_monitor (
+  input  logic               clk,
+  input  logic               rst_n,
+  input  logic               run_start,
+  input  logic               run_active,
+  input  logic               slot_busy,
+  input  logic [1:0]         slot_cycle,
+  input  logic               error_valid,
+  input  logic signed [15:0] error_re,
+  input  logic signed [15:0] error_im,
+  input  logic [3:0]         dec_index,
+  input  logic [11:0]        lock_level,
+  input  logic [11:0]        unlock_level,
+  output logic               locked,
+  output logic               lock_lost
+);
+
+  localparam logic [17:0] ERROR_START = 18'd262080;
+  localparam logic [6:0]  RING_LOCK_LOW = 7'd40;
+  localparam logic [6:0]  RING_LOCK_HIGH = 7'd56;
+  localparam logic [6:0]  RING_UNLOCK_LOW = 7'd28;
+  localparam logic [6:0]  RING_UNLOCK_HIGH = 7'd60;
+
+  logic        clear;
+  logic        update;
+  logic        average_update;
+  logic        state_update;
+  logic [11:0] metric;
+  logic        outer;
+  logic [17:0] error_average;
+  logic [12:0] ring_average;
+  logic [11:0] error_level;
+  logic [6:0]  ring_level;
+  logic        lock_condition;
+  logic        unlock_condition;
+
+  assign clear = !rst_n || run_start;
+
+  // one update per decision, in the cycle in which the equalizer takes its error
+  assign update = slot_busy && slot_cycle == 2'd2 && error_valid;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      average_update <= 1'b0;
+      state_update <= 1'b0;
+    end else begin
+      average_update <= update;
+      state_update <= average_update;
+    end
+  end
+
+  // Error magnitude and ring of the decision, registered in every cycle and read after an update. Each
+  // magnitude is formed on 12 bits with a flag for 4096 or more, which saturates the sum in any case,
+  // so that the adder is 13 bits wide and not 17.
+  logic        large_re;
+  logic        large_im;
+  logic [12:0] magnitude_re;
+  logic [12:0] magnitude_im;
+  logic [13:0] magnitude_sum;
+
+  assign large_re = error_re[15] ? error_re[14:12] != 3'b111 : error_re[14:12] != 3'b000;
+  assign large_im = error_im[15] ? error_im[14:12] != 3'b111 : error_im[14:12] != 3'b000;
+  assign magnitude_re = 13'(error_re[11:0] ^ {12{error_re[15]}}) + 13'(error_re[15]);
+  assign magnitude_im = 13'(error_im[11:0] ^ {12{error_im[15]}}) + 13'(error_im[15]);
+  assign magnitude_sum = 14'(magnitude_re) + 14'(magnitude_im);
+
+  always_ff @(posedge clk) begin
+    metric <= large_re || large_im || magnitude_sum > 14'd4095 ? 12'd4095 : magnitude_sum[11:0];
+    outer <= dec_index[3] || dec_index[2];
+  end
+
+  // first-order averages over 64 decisions, six fraction bits each
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      error_average <= ERROR_START;
+      ring_average <= '0;
+    end else if (average_update) begin
+      error_average <= error_average + 18'(metric) - 18'(error_average[17:6]);
+      ring_average <= ring_average + {6'd0, outer, 6'd0} - 13'(ring_average[12:6]);
+    end
+  end
+
+  // state, from the averages just written
+  assign error_level = error_average[17:6];
+  assign ring_level = ring_average[12:6];
+  assign lock_condition = error_level < lock_level && ring_level >= RING_LOCK_LOW && ring_level <= RING_LOCK_HIGH;
+  assign unlock_condition = error_level > unlock_level || ring_level < RING_UNLOCK_LOW || ring_level > RING_UNLOCK_HIGH;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      locked <= 1'b0;
+    end else if (state_update) begin
+      if (locked) begin
+        locked <= !unlock_condition;
+      end else begin
+        locked <= lock_condition;
+      end
+    end
+  end
+
+  assign lock_lost = state_update && locked && unlock_condition && run_active;
+
+  // the averages move only in the cycle after an update, or at a clear
+  logic [17:0] error_seen;
+  logic [12:0] ring_seen;
+  logic        move_allowed;
+  logic        checking;
+
+  always @(posedge clk) begin
+    if (checking) begin
+      assert (move_allowed || (error_average == error_seen && ring_average == ring_seen))
+      else $error("lock monitor averages changed outside a decision update");
+    end
+    error_seen <= error_average;
+    ring_seen <= ring_average;
+    move_allowed <= clear || average_update;
+    checking <= rst_n;
+  end
+
+endmodule
diff -ruN a/rtl/pcc_regs.sv b/rtl/pcc_regs.sv
--- a/rtl/pcc_regs.sv
+++ b/rtl/pcc_regs.sv
@@ -13,6 +13,9 @@
   output logic                    cfg_eq_adapt_en,
   output logic                    cfg_loop_en,
   output logic                    cfg_trim_en,
+  output logic                    cfg_lock_en,
+  output logic [11:0]             cfg_lock_level,
+  output logic [11:0]             cfg_unlock_level,
   output logic                    restart,
   output logic [13:0]             cfg_ref_delay,
   output logic [17:0]             cfg_step,
@@ -47,7 +50,9 @@
   input  logic                    cap_done,
   input  logic [31:0]             cap_data,
   input  logic                    dec_load,
-  input  logic [15:0]             dec_drop
+  input  logic [15:0]             dec_drop,
+  input  logic                    far_lock,
+  input  logic                    lock_lost
 );
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -71,6 +76,10 @@
   localparam logic [7:0] ADDR_CAP_DATA = 8'h12;
   localparam logic [7:0] ADDR_DEC_COUNT = 8'h13;
   localparam logic [7:0] ADDR_DEC_DROP = 8'h14;
+  localparam logic [7:0] ADDR_LOCK = 8'h15;
+
+  localparam logic [11:0] LOCK_LEVEL_RESET = 12'd384;
+  localparam logic [11:0] UNLOCK_LEVEL_RESET = 12'd448;
 
   // request crossing
   logic request_sync;
@@ -96,16 +105,16 @@
   end
 
   // register file
-  logic [6:0]  flags;
-  logic [6:0]  flag_set;
-  logic [6:0]  flag_clear;
+  logic [7:0]  flags;
+  logic [7:0]  flag_set;
+  logic [7:0]  flag_clear;
   logic [15:0] run_count;
   logic [31:0] dec_count;
   logic [19:0] gains;
 
-  assign flag_set = {range_error, dec_overflow, ref_error, lane_q_overflow, lane_i_overflow, alignment_lost,
+  assign flag_set = {lock_lost, range_error, dec_overflow, ref_error, lane_q_overflow, lane_i_overflow, alignment_lost,
                      skew_error};
-  assign flag_clear = write_access && request_addr == ADDR_FLAGS ? request_data[6:0] : 7'd0;
+  assign flag_clear = write_access && request_addr == ADDR_FLAGS ? request_data[7:0] : 8'd0;
   assign {cfg_trim_gain, cfg_ki, cfg_kp, cfg_mu_eq, cfg_mu_replica} = gains;
 
   always_ff @(posedge clk) begin
@@ -115,6 +124,9 @@
       cfg_eq_adapt_en <= 1'b0;
       cfg_loop_en <= 1'b0;
       cfg_trim_en <= 1'b0;
+      cfg_lock_en <= 1'b0;
+      cfg_lock_level <= LOCK_LEVEL_RESET;
+      cfg_unlock_level <= UNLOCK_LEVEL_RESET;
       restart <= 1'b0;
       cfg_ref_delay <= 14'd64;
       cfg_step <= 18'd65536;
@@ -140,6 +152,7 @@
             cfg_eq_adapt_en <= request_data[2];
             cfg_loop_en <= request_data[3];
             cfg_trim_en <= request_data[4];
+            cfg_lock_en <= request_data[5];
           end
           ADDR_REF_DELAY: cfg_ref_delay <= request_data[13:0];
           ADDR_STEP: cfg_step <= request_data[17:0];
@@ -150,6 +163,7 @@
           ADDR_CHAN_EST2: {cfg_chan_est_re[2], cfg_chan_est_im[2]} <= {request_data[27:16], request_data[11:0]};
           ADDR_CHAN_EST3: {cfg_chan_est_re[3], cfg_chan_est_im[3]} <= {request_data[27:16], request_data[11:0]};
           ADDR_CAP_ADDR: cap_addr <= request_data[9:0];
+          ADDR_LOCK: {cfg_unlock_level, cfg_lock_level} <= {request_data[27:16], request_data[11:0]};
           default: ;
         endcase
       end
@@ -191,9 +205,9 @@
   always_comb begin
     case (request_addr)
       ADDR_ID: read_value = pcc_pkg::BLOCK_ID;
-      ADDR_CTRL: read_value = {27'd0, cfg_trim_en, cfg_loop_en, cfg_eq_adapt_en, cfg_adapt_en, cfg_enable};
-      ADDR_STATUS: read_value = {28'd0, gate_open, running, ref_filled, aligned};
-      ADDR_FLAGS: read_value = {25'd0, flags};
+      ADDR_CTRL: read_value = {26'd0, cfg_lock_en, cfg_trim_en, cfg_loop_en, cfg_eq_adapt_en, cfg_adapt_en, cfg_enable};
+      ADDR_STATUS: read_value = {27'd0, far_lock && running, gate_open, running, ref_filled, aligned};
+      ADDR_FLAGS: read_value = {24'd0, flags};
       ADDR_REF_DELAY: read_value = {18'd0, cfg_ref_delay};
       ADDR_REF_START: read_value = {18'd0, ref_start};
       ADDR_START_INDEX: read_value = {run_count, start_index};
@@ -211,6 +225,7 @@
       ADDR_CAP_DATA: read_value = cap_data;
       ADDR_DEC_COUNT: read_value = dec_count;
       ADDR_DEC_DROP: read_value = {16'd0, dec_drop};
+      ADDR_LOCK: read_value = {4'd0, cfg_unlock_level, 4'd0, cfg_lock_level};
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/pcc_remod.sv b/rtl/pcc_remod.sv
--- a/rtl/pcc_remod.sv
+++ b/rtl/pcc_remod.sv
@@ -7,6 +7,7 @@
   input  logic                    slot_busy,
   input  logic [1:0]              slot_cycle,
   input  logic                    cfg_adapt_en,
+  input  logic                    remod_off,
   input  logic signed [3:0][11:0] cfg_chan_est_re,
   input  logic signed [3:0][11:0] cfg_chan_est_im,
   input  logic [15:0]             loop_theta,
@@ -116,6 +117,16 @@
     end
   end
 
+  // The lock monitor's zero is taken once a slot, in cycle 1, so that all four rotated estimates of one
+  // decision see the same state. Zeroing them rather than the far-end sums keeps the recursion's path as it is.
+  logic suppress;
+
+  always_ff @(posedge clk) begin
+    if (phase[0]) begin
+      suppress <= remod_off;
+    end
+  end
+
   // channel estimate rotation
   // the loop phase holds theta(n) through the slot whose end loads d(n). its table entry is
   // registered in cycle 0. two rotators take estimates 2 and 3 in cycle 1 and estimates 0 and 1
@@ -179,8 +190,8 @@
 
   always_comb begin
     for (int i = 0; i < 2; i++) begin
-      rotated_re[i] = 13'((23'($signed(product_re_cosine[i])) - 23'($signed(product_im_sine[i]))) >>> 9);
-      rotated_im[i] = 13'((23'($signed(product_re_sine[i])) + 23'($signed(product_im_cosine[i]))) >>> 9);
+      rotated_re[i] = suppress ? 13'sd0 : 13'((23'($signed(product_re_cosine[i])) - 23'($signed(product_im_sine[i]))) >>> 9);
+      rotated_im[i] = suppress ? 13'sd0 : 13'((23'($signed(product_re_sine[i])) + 23'($signed(product_im_cosine[i]))) >>> 9);
       rotated_triple_re[i] = 15'($signed(rotated_re[i])) + (15'($signed(rotated_re[i])) <<< 1);
       rotated_triple_im[i] = 15'($signed(rotated_im[i])) + (15'($signed(rotated_im[i])) <<< 1);
     end
