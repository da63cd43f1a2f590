--- a/tb/pcc_model.sv	2026-12-25 12:36:45.368367113 +0000
+++ b/tb/pcc_model.sv	2026-12-25 12:36:45.370072040 +0000
@@ -26,18 +26,23 @@
     cplx_t chan_est[4];
   } config_t;
 
-  // the monitor fields hold the averages and the state after the decision's update
+  // the monitor fields hold the averages and the state after the decision's update. far_lock is the
+  // state as STATUS.FAR_LOCK shows it while running, and lock_lost marks the update that sets FLAGS.LOCK_LOST.
   typedef struct {
     int index;
     int soft_i;
     int soft_q;
     int error_average;
     int ring_average;
+    int error_metric;
     bit locked;
+    bit far_lock;
+    bit lock_lost;
     bit remod_zero;
   } decision_t;
 
   localparam int ERROR_START = 4095 * 64;
+  localparam int RING_START = 40 * 256;
   localparam int RING_LOCK_LOW = 40;
   localparam int RING_LOCK_HIGH = 56;
   localparam int RING_UNLOCK_LOW = 28;
@@ -232,7 +237,7 @@
       replica_applied = 0;
       eq_applied = 0;
       error_sum = ERROR_START;
-      ring_sum = 0;
+      ring_sum = RING_START;
       locked = 0;
       first_lock = -1;
       first_unlock = -1;
@@ -334,9 +339,10 @@
           error_metric = ((err_rot.re < 0) ? -err_rot.re : err_rot.re) + ((err_rot.im < 0) ? -err_rot.im : err_rot.im);
           if (error_metric > 4095) error_metric = 4095;
           error_sum = error_sum + error_metric - (error_sum >>> 6);
-          ring_sum = ring_sum + ((decision.index >= 4) ? 64 : 0) - (ring_sum >>> 6);
+          ring_sum = ring_sum + ((decision.index >= 4) ? 64 : 0) - (ring_sum >>> 8);
           decision.error_average = int'(error_sum >>> 6);
-          decision.ring_average = int'(ring_sum >>> 6);
+          decision.ring_average = int'(ring_sum >>> 8);
+          decision.error_metric = int'(error_metric);
           if (!locked) begin
             if (decision.error_average < cfg.lock_level && decision.ring_average >= RING_LOCK_LOW &&
                 decision.ring_average <= RING_LOCK_HIGH) begin
@@ -349,6 +355,8 @@
             if (first_unlock < 0) first_unlock = n;
           end
           decision.locked = locked;
+          decision.far_lock = cfg.lock_en && locked;
+          decision.lock_lost = cfg.lock_en && n > 0 && decisions[n-1].locked && !locked;
           decision.remod_zero = cfg.lock_en && (n < 2 || !decisions[n-2].locked);
           decisions.push_back(decision);
           eq_update.push_back(gw);
