diff -ruN a/eco/lockmon/lockmon_patch.sv b/eco/lockmon/lockmon_patch.sv
--- a/eco/lockmon/lockmon_patch.sv
+++ b/eco/lockmon/lockmon_patch.sv
@@ -137,7 +137,7 @@
       flags[7] <= 1'b0;
     end else begin
       // setting wins over a clear in the same cycle
-      flags[7] <= lock_lost || (flags[7] && !(write_access && request_addr == ADDR_FLAGS && request_data[7]));
+      flags[7] <= (lock_lost && cfg_lock_en) || (flags[7] && !(write_access && request_addr == ADDR_FLAGS && request_data[7]));
       if (write_access && request_addr == ADDR_CTRL) begin
         cfg_lock_en <= request_data[5];
       end
@@ -153,7 +153,7 @@
     if (read_access) begin
       case (request_addr)
         ADDR_CTRL: read_term[5] = cfg_lock_en;
-        ADDR_STATUS: read_term[4] = far_lock && running;
+        ADDR_STATUS: read_term[4] = far_lock && running && cfg_lock_en;
         ADDR_FLAGS: read_term[7] = flag_lock_lost;
         ADDR_LOCK: read_term = {4'd0, cfg_unlock_level, 4'd0, cfg_lock_level};
         default: ;
