--- a/tb/pcc_model.sv
+++ b/tb/pcc_model.sv
@@ -20,15 +20,29 @@
     bit adapt_en;
     bit eq_adapt_en;
     bit loop_en;
+    bit lock_en;
+    int lock_level;
+    int unlock_level;
     cplx_t chan_est[4];
   } config_t;
 
+  // the monitor fields hold the averages and the state after the decision's update
   typedef struct {
     int index;
     int soft_i;
     int soft_q;
+    int error_average;
+    int ring_average;
+    bit locked;
+    bit remod_zero;
   } decision_t;
 
+  localparam int ERROR_START = 4095 * 64;
+  localparam int RING_LOCK_LOW = 40;
+  localparam int RING_LOCK_HIGH = 56;
+  localparam int RING_UNLOCK_LOW = 28;
+  localparam int RING_UNLOCK_HIGH = 60;
+
   function automatic longint sat(longint value, int bits);
     longint high = (longint'(1) <<< (bits - 1)) - 1;
     longint low = -(longint'(1) <<< (bits - 1));
@@ -154,9 +168,16 @@
     int reference[$];
     config_t cfg;
 
+    // the echo alone, when the case gives it, for the own-carrier residual
+    int echo_i[$];
+    int echo_q[$];
+
     // run results
     decision_t decisions[$];
     cplx_t residual[$];
+    cplx_t own_residual[$];
+    int first_lock;
+    int first_unlock;
 
     function new();
       for (int i = 0; i < 256; i++) phase_table[i] = phase_entry(i);
@@ -167,13 +188,16 @@
       x_i.delete();
       x_q.delete();
       reference.delete();
+      echo_i.delete();
+      echo_q.delete();
       decisions.delete();
       residual.delete();
+      own_residual.delete();
     endfunction
 
     // pairs needed for the given number of symbols, with margin for the step
     function int pairs_needed(int symbols);
-      return (symbols * 2 * 81920) / 65536 + 16;
+      return int'((longint'(symbols) * 2 * 81920) / 65536 + 16);
     endfunction
 
     // residual of symbols 0 .. symbols - 1 and the first made decisions, from
@@ -193,6 +217,11 @@
       int replica_applied;
       int eq_applied;
       cplx_t y[2];
+      cplx_t y_echo[2];
+      longint error_sum;
+      longint ring_sum;
+      bit locked;
+      bit own;
 
       foreach (hw[t]) hw[t] = cx(0, 0);
       foreach (gw[q]) gw[q] = cx(0, 0);
@@ -202,6 +231,12 @@
       theta_history.push_back(0);
       replica_applied = 0;
       eq_applied = 0;
+      error_sum = ERROR_START;
+      ring_sum = 0;
+      locked = 0;
+      first_lock = -1;
+      first_unlock = -1;
+      own = echo_i.size() > 0;
 
       step_eff = cfg.step + cfg.trim;
       if (step_eff < 49152) step_eff = 49152;
@@ -219,6 +254,10 @@
           if (base + 2 >= x_i.size()) $fatal(1, "model: x[%0d] not supplied", base + 2);
           y[i].re = catmull_rom(x_i[base-1], x_i[base], x_i[base+1], x_i[base+2], u);
           y[i].im = catmull_rom(x_q[base-1], x_q[base], x_q[base+1], x_q[base+2], u);
+          if (own) begin
+            y_echo[i].re = catmull_rom(echo_i[base-1], echo_i[base], echo_i[base+1], echo_i[base+2], u);
+            y_echo[i].im = catmull_rom(echo_q[base-1], echo_q[base], echo_q[base+1], echo_q[base+2], u);
+          end
           t = fraction + step_eff;
           base = base + (t >>> 16);
           fraction = t & 65535;
@@ -238,6 +277,7 @@
             if (m - k >= 0) sum = cadd(sum, cmul(cshift(hw[2*k+i], 8), points[m-k]));
           samples.push_back(csat(csub(y[i], cshift(sum, 8)), 16));
           residual.push_back(samples[$]);
+          if (own) own_residual.push_back(csub(y_echo[i], cshift(sum, 8)));
         end
 
         n = m - 2;
@@ -254,6 +294,7 @@
           decision_t decision;
           longint pd;
           longint dth;
+          longint error_metric;
 
           // equalizer
           while (eq_applied <= n - 3) begin
@@ -272,7 +313,6 @@
           decision.index = slice(derotated.re, derotated.im);
           decision.soft_i = int'(sat(derotated.re >>> 4, 8));
           decision.soft_q = int'(sat(derotated.im >>> 4, 8));
-          decisions.push_back(decision);
           b_now = point(decision.index);
           b_prev = (n == 0) ? cx(0, 0) : point(decisions[n-1].index);
 
@@ -289,6 +329,28 @@
           // equalizer update, sign-data lms
           err = csub(cx(8 * b_now.re, 8 * b_now.im), derotated);
           err_rot = csat(cshift(cmul(err, cs), 9), 16);
+
+          // lock monitor
+          error_metric = ((err_rot.re < 0) ? -err_rot.re : err_rot.re) + ((err_rot.im < 0) ? -err_rot.im : err_rot.im);
+          if (error_metric > 4095) error_metric = 4095;
+          error_sum = error_sum + error_metric - (error_sum >>> 6);
+          ring_sum = ring_sum + ((decision.index >= 4) ? 64 : 0) - (ring_sum >>> 6);
+          decision.error_average = int'(error_sum >>> 6);
+          decision.ring_average = int'(ring_sum >>> 6);
+          if (!locked) begin
+            if (decision.error_average < cfg.lock_level && decision.ring_average >= RING_LOCK_LOW &&
+                decision.ring_average <= RING_LOCK_HIGH) begin
+              locked = 1;
+              if (first_lock < 0) first_lock = n;
+            end
+          end else if (decision.error_average > cfg.unlock_level || decision.ring_average < RING_UNLOCK_LOW ||
+                       decision.ring_average > RING_UNLOCK_HIGH) begin
+            locked = 0;
+            if (first_unlock < 0) first_unlock = n;
+          end
+          decision.locked = locked;
+          decision.remod_zero = cfg.lock_en && (n < 2 || !decisions[n-2].locked);
+          decisions.push_back(decision);
           eq_update.push_back(gw);
           for (int q = 0; q < EQ_TAPS; q++) begin
             cplx_t e_tap = (2 * n + 4 - q >= 0) ? samples[2*n+4-q] : cx(0, 0);
@@ -299,7 +361,8 @@
           end
 
           // remodulation and replica update
-          for (int j = 0; j < 4; j++) chan_rot[j] = cshift(cmul(cfg.chan_est[j], cs), 9);
+          for (int j = 0; j < 4; j++)
+            chan_rot[j] = decision.remod_zero ? cx(0, 0) : cshift(cmul(cfg.chan_est[j], cs), 9);
           remod[0] = cshift(cadd(cmul(chan_rot[0], b_now), cmul(chan_rot[2], b_prev)), 5);
           remod[1] = cshift(cadd(cmul(chan_rot[1], b_now), cmul(chan_rot[3], b_prev)), 5);
           replica_update.push_back(hw);
--- a/tb/bluestem_pcc_tb.sv
+++ b/tb/bluestem_pcc_tb.sv
@@ -29,26 +29,31 @@
   localparam logic [7:0] CAP_DATA = 8'h12;
   localparam logic [7:0] DEC_COUNT = 8'h13;
   localparam logic [7:0] DEC_DROP = 8'h14;
+  localparam logic [7:0] LOCK = 8'h15;
 
   localparam logic [31:0] ENABLE = 32'h01;
   localparam logic [31:0] ADAPT_EN = 32'h02;
   localparam logic [31:0] EQ_ADAPT_EN = 32'h04;
   localparam logic [31:0] LOOP_EN = 32'h08;
   localparam logic [31:0] TRIM_EN = 32'h10;
+  localparam logic [31:0] LOCK_EN = 32'h20;
   localparam logic [31:0] RESTART = 32'h100;
   localparam logic [31:0] ALL_ADAPT = ADAPT_EN | EQ_ADAPT_EN | LOOP_EN;
   localparam logic [31:0] GAINS_RESET = 32'h1C224;
+  localparam logic [31:0] LOCK_RESET = 32'h01C0_0180;
 
   localparam int ALIGNED = 0;
   localparam int REF_FILLED = 1;
   localparam int RUNNING = 2;
   localparam int GATE_OPEN = 3;
+  localparam int FAR_LOCK = 4;
 
   localparam int SKEW_ERR = 0;
   localparam int ALIGN_LOST = 1;
   localparam int REF_ERR = 4;
   localparam int DEC_OVF = 5;
   localparam int RANGE_ERR = 6;
+  localparam int LOCK_LOST = 7;
 
   // clocks and ports
   real core_period = 8.51;
@@ -88,8 +93,12 @@
 
   bluestem_pcc dut (.*);
 
-  // stimulus
+  // stimulus, with pairs_after taking over from stream pair switch_pair on
   logic [23:0] pairs[PAIR_MAX];
+  logic [23:0] pairs_after[PAIR_MAX];
+  logic [23:0] echo[PAIR_MAX];
+  bit echo_loaded = 0;
+  longint switch_pair = 64'h7FFF_FFFF_FFFF_FFFF;
   logic [3:0] symbols[SYMBOL_MAX];
   logic [31:0] params[8];
   int pair_count;
@@ -123,6 +132,32 @@
     case_ref_delay = int'(params[2]);
     for (int j = 0; j < 4; j++) case_chan_est[j] = params[3+j];
     if (pair_count != PAIR_MAX || marker_period < 1024) fail({"bad case ", name});
+    switch_pair = 64'h7FFF_FFFF_FFFF_FFFF;
+    echo_loaded = 0;
+  endfunction
+
+  // a missing file only warns in $readmemh
+  function automatic void read_case_file(string path, ref logic [23:0] data[PAIR_MAX]);
+    int file = $fopen(path, "r");
+    if (file == 0) fail({"no file ", path});
+    $fclose(file);
+    $readmemh(path, data);
+  endfunction
+
+  // the echo alone, for the own-carrier residual of the model
+  function automatic void load_echo(string name);
+    read_case_file({"tests/cases/", name, "_echo.hex"}, echo);
+    echo_loaded = 1;
+  endfunction
+
+  // a case of the same period that replaces the stream from the given pair on
+  function automatic void load_after(string name, longint from_pair);
+    read_case_file({"tests/cases/", name, "_pairs.hex"}, pairs_after);
+    switch_pair = from_pair;
+  endfunction
+
+  function automatic logic [23:0] pair_at(longint index);
+    return (index >= switch_pair) ? pairs_after[wrap(index, pair_count)] : pairs[wrap(index, pair_count)];
   endfunction
 
   // clock phases follow +seed, since the generators start before the test seeds $urandom
@@ -197,14 +232,14 @@
 
   // every input changes on the falling edge of its clock
   always @(negedge lane_i_clk) begin
-    lane_i_data = pairs[wrap(lane_i_sent, pair_count)][23:12];
+    lane_i_data = pair_at(lane_i_sent)[23:12];
     lane_i_marker = (wrap(lane_i_sent, marker_period) == 0);
     if (lane_i_marker) lane_i_marker_time = $realtime;
     lane_i_sent = lane_i_sent + 1;
   end
 
   always @(negedge lane_q_clk) begin
-    lane_q_data = pairs[wrap(lane_q_sent - skew, pair_count)][11:0];
+    lane_q_data = pair_at(lane_q_sent - skew)[11:0];
     lane_q_marker = (wrap(lane_q_sent - skew, marker_period) == 0);
     if (lane_q_marker) lane_q_marker_time = $realtime;
     lane_q_sent = lane_q_sent + 1;
@@ -367,10 +402,28 @@
     end
   end
 
+  // STATUS reads of an open run, with the decisions received around them, for the model's lock state
+  typedef struct {
+    bit far_lock;
+    int first;
+    int last;
+  } lock_read_t;
+
+  lock_read_t lock_reads[$];
+  bit lock_log = 0;
+  int lock_log_base;
+
   task automatic reg_read(logic [7:0] address, output logic [31:0] data);
     int status;
+    int received_before = received.size();
+    bit held = dec_hold;
     ring_access(0, address, 0, data, status);
     if (status != 0) fail($sformatf("read of %h status %0d", address, status));
+    if (address == STATUS) begin
+      if (data[FAR_LOCK] && !data[RUNNING]) fail($sformatf("STATUS %h: FAR_LOCK without RUNNING", data));
+      if (lock_log && data[RUNNING] && !held && !dec_hold)
+        lock_reads.push_back('{data[FAR_LOCK], received_before - lock_log_base, received.size() - lock_log_base});
+    end
   endtask
 
   task automatic reg_write(logic [7:0] address, logic [31:0] data);
@@ -409,6 +462,7 @@
   logic [31:0] mu_init;
   logic [31:0] gains;
   logic [31:0] chan_est[4];
+  logic [31:0] lock_levels = LOCK_RESET;
 
   task automatic configure(int delay, logic [31:0] step_value, logic [31:0] mu_value, logic [31:0] gains_value);
     ref_delay = delay;
@@ -472,6 +526,9 @@
     cfg.adapt_en = ctrl_value[1];
     cfg.eq_adapt_en = ctrl_value[2];
     cfg.loop_en = ctrl_value[3];
+    cfg.lock_en = ctrl_value[5];
+    cfg.lock_level = int'(lock_levels[11:0]);
+    cfg.unlock_level = int'(lock_levels[27:16]);
     for (int j = 0; j < 4; j++) cfg.chan_est[j] = cx(sext(chan_est[j] >> 16, 12), sext(chan_est[j], 12));
     return cfg;
   endfunction
@@ -520,6 +577,13 @@
     if (run_p0 < lower - 8) fail("START_INDEX read too late to place x[0]");
     place_reference();
     run_open = 1;
+    open_lock_log();
+  endtask
+
+  task automatic open_lock_log();
+    lock_reads.delete();
+    lock_log_base = run_received0;
+    lock_log = 1;
   endtask
 
   task automatic place_reference();
@@ -548,15 +612,20 @@
     symbols = made + 6;
     model.start_run(run_config);
     for (int k = 0; k < model.pairs_needed(symbols); k++) begin
-      automatic logic [23:0] pair = pairs[wrap(run_p0 + k, pair_count)];
+      automatic logic [23:0] pair = pair_at(run_p0 + k);
       model.x_i.push_back(int'(sext(pair[23:12], 12)));
       model.x_q.push_back(int'(sext(pair[11:0], 12)));
+      if (echo_loaded) begin
+        model.echo_i.push_back(int'(sext(echo[wrap(run_p0 + k, pair_count)][23:12], 12)));
+        model.echo_q.push_back(int'(sext(echo[wrap(run_p0 + k, pair_count)][11:0], 12)));
+      end
     end
     for (int m = 0; m < symbols; m++) begin
       if (run_reference0 + m >= written.size()) fail("reference beyond the writer");
       model.reference.push_back(int'(written[run_reference0+m]));
     end
     model.run(made, symbols);
+    check_lock_reads(made);
     if (capture_words > 0) check_capture(capture_words);
 
     // the dropped decisions are the newest ones that met a full buffer
@@ -589,6 +658,29 @@
     run_drop_count = 0;
   endtask
 
+  // decision index of a count of received decisions, past the dropped ones
+  function automatic int decision_of(int count);
+    return (run_drop_at >= 0 && count > run_drop_at) ? count + run_drop_count : count;
+  endfunction
+
+  // A read sees the state after the last update, which trails the decisions received by one to three.
+  // The buffer and a stalled decoder let the received count trail the made one by up to nine more.
+  function automatic void check_lock_reads(int made);
+    lock_log = 0;
+    foreach (lock_reads[r]) begin
+      automatic bit seen = 0;
+      automatic int first = decision_of(lock_reads[r].first);
+      automatic int last = decision_of(lock_reads[r].last);
+      for (int n = first - 4; n <= last + 9 && !seen; n++) begin
+        automatic bit locked = (n >= 0 && n < made) ? model.decisions[n].locked : 0;
+        if (locked == lock_reads[r].far_lock) seen = 1;
+      end
+      if (!seen)
+        fail($sformatf("FAR_LOCK %0d read after %0d decisions of run %0d, the model differs from decision %0d to %0d",
+                       lock_reads[r].far_lock, first, runs_seen, first - 4, last + 9));
+    end
+  endfunction
+
   task automatic start_compared_run(logic [31:0] ctrl_value, real timeout_us);
     ctrl_bits = ctrl_value;
     prepare_run();
@@ -618,6 +710,8 @@
     tx_valid_period = 1;
     dec_ready_mode = 0;
     run_open = 0;
+    lock_log = 0;
+    lock_levels = LOCK_RESET;
     reset_all(1000.0);
     model = new();
     expect_reg(ID, 32'hFFFF_FFFF, 32'h50434331, "ID");
@@ -1187,18 +1281,19 @@
     int probe_addr[10];
     logic [31:0] probe_data[10];
     logic [7:0] frame[$];
-    logic [31:0] masks[21] = '{0, 32'h1F, 0, 0, 32'h3FFF, 0, 0, 0, 32'h3FFFF, 32'h3FF, 32'hFFFFF, 0,
-                               32'h0FFF0FFF, 32'h0FFF0FFF, 32'h0FFF0FFF, 32'h0FFF0FFF, 0, 32'h3FF, 0, 0, 0};
-    logic [31:0] resets[21] = '{32'h50434331, 0, 0, 0, 64, 0, 0, 0, 65536, 0, GAINS_RESET, 0, 0, 0, 0, 0, 0, 0, 0,
-                                0, 0};
+    logic [31:0] masks[22] = '{0, 32'h3F, 0, 0, 32'h3FFF, 0, 0, 0, 32'h3FFFF, 32'h3FF, 32'hFFFFF, 0,
+                               32'h0FFF0FFF, 32'h0FFF0FFF, 32'h0FFF0FFF, 32'h0FFF0FFF, 0, 32'h3FF, 0, 0, 0,
+                               32'h0FFF0FFF};
+    logic [31:0] resets[22] = '{32'h50434331, 0, 0, 0, 64, 0, 0, 0, 65536, 0, GAINS_RESET, 0, 0, 0, 0, 0, 0, 0, 0,
+                                0, 0, LOCK_RESET};
     bring_up("base", 20.0, 40.0);
 
     // reset values, write and read back, read-only fields
-    for (int a = 0; a < 21; a++) expect_reg(8'(a), (a == 2) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF, resets[a], "reset value");
-    expect_reg(8'h15, 32'hFFFF_FFFF, 0, "unlisted");
+    for (int a = 0; a < 22; a++) expect_reg(8'(a), (a == 2) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF, resets[a], "reset value");
+    expect_reg(8'h16, 32'hFFFF_FFFF, 0, "unlisted");
     expect_reg(8'hFF, 32'hFFFF_FFFF, 0, "unlisted");
     for (int pass = 0; pass < 2; pass++)
-      for (int a = 0; a < 21; a++) begin
+      for (int a = 0; a < 22; a++) begin
         automatic logic [31:0] value = (pass == 0) ? $urandom() : ~resets[a];
         if (a == 1) value = value & ~32'h101;
         if (a == 3 || a == 16 || a == 18) continue;
@@ -1560,8 +1655,392 @@
     stop_run();
   endtask
 
+  // lock monitor at the lowest Es/N0
+  localparam int LOCK_WITHIN = 512;
+  localparam int UNLOCK_WITHIN = 64;
+  localparam int WALK_UNLOCK_WITHIN = 384;
+  localparam int WALK_RELOCK_WITHIN = 512;
+  localparam int HOLD_DECISIONS = 20000;
+  localparam real OWN_MARGIN_DB = 0.5;
+
+  // far end of case walk9 against its symbol index: out from 1024, held at 4.5 lane samples from 1280,
+  // back from 2560 and home at 2816
+  localparam int WALK_OUT = 1024;
+  localparam int WALK_HELD = 1280;
+  localparam int WALK_BACK = 2560;
+  localparam int WALK_HOME = 2816;
+
+  // A test before may have run the transmit clock off its rate, so the transmit stream is put back beside
+  // the lanes, symbol j with pair 2 j, where the cases place the echo.
+  task automatic bring_up_low(string case_name);
+    @(negedge tx_clk);
+    tx_sent = (lane_i_sent + 1) / 2;
+    bring_up(case_name, 20.0, 40.0);
+    load_echo(case_name);
+  endtask
+
+  task automatic wait_far_lock(bit level, real timeout_us, string what);
+    wait_status(FAR_LOCK, level, timeout_us, what);
+  endtask
+
+  task automatic expect_lock_lost(bit level, string what);
+    expect_reg(FLAGS, 32'h80, level ? 32'h80 : 0, what);
+  endtask
+
+  // the stream pair from which the next period of the case starts on both lanes
+  function automatic longint next_period();
+    longint ahead = (lane_i_sent > lane_q_sent - skew) ? lane_i_sent : lane_q_sent - skew;
+    return (ahead / pair_count + 1) * pair_count;
+  endfunction
+
+  function automatic int first_unlock_from(int from);
+    for (int n = (from > 1) ? from : 1; n < model.decisions.size(); n++)
+      if (model.decisions[n-1].locked && !model.decisions[n].locked) return n;
+    return -1;
+  endfunction
+
+  function automatic int first_lock_from(int from);
+    for (int n = (from > 0) ? from : 0; n < model.decisions.size(); n++)
+      if (model.decisions[n].locked && (n == 0 || !model.decisions[n-1].locked)) return n;
+    return -1;
+  endfunction
+
+  // LOCK_LOST after a run, given that it was clear at the start. The last update of a run may fall
+  // after the stop, so a loss at the last two decisions leaves the flag open.
+  task automatic check_run_lock_lost(string what);
+    int lost = first_unlock_from(1);
+    int made = model.decisions.size();
+    logic [31:0] data;
+    reg_read(FLAGS, data);
+    if (lost >= 0 && lost < made - 2 && !data[LOCK_LOST]) fail($sformatf("%s: LOCK_LOST clear, the model unlocks at %0d", what, lost));
+    if (lost < 0 && data[LOCK_LOST]) fail($sformatf("%s: LOCK_LOST set, the model never unlocks", what));
+  endtask
+
+  // mean own-carrier residual power over symbols first to last - 1, in dB against the echo
+  function automatic real own_db(int first, int last);
+    real own = 0.0;
+    real echo_power = 0.0;
+    for (int s = 2 * first; s < 2 * last; s++)
+      own += real'(model.own_residual[s].re ** 2 + model.own_residual[s].im ** 2);
+    foreach (echo[k]) begin
+      automatic longint re = 2 * sext(echo[k][23:12], 12);
+      automatic longint im = 2 * sext(echo[k][11:0], 12);
+      echo_power += real'(re * re + im * im);
+    end
+    return 10.0 * $log10((own / real'(2 * (last - first))) / (echo_power / real'(pair_count)));
+  endfunction
+
+  // the model once more on the inputs of the last run
+  function automatic void rerun_model(config_t cfg, int made);
+    int x_i[$] = model.x_i;
+    int x_q[$] = model.x_q;
+    int reference[$] = model.reference;
+    int echo_i[$] = model.echo_i;
+    int echo_q[$] = model.echo_q;
+    model.start_run(cfg);
+    model.x_i = x_i;
+    model.x_q = x_q;
+    model.reference = reference;
+    model.echo_i = echo_i;
+    model.echo_q = echo_q;
+    model.run(made, made + 6);
+  endfunction
+
+  // E1: locks, holds for 20,000 decisions, and unlocks once the far-end carrier goes at a period boundary
+  task automatic test_lock_hold();
+    logic [31:0] data;
+    int lost_seen;
+    int status;
+    int made;
+    int off_decision;
+    int lock_at;
+    int unlock_at;
+    bring_up_low("lock9");
+    configure(case_ref_delay, 65536, 0, GAINS_RESET);
+    start_compared_run(ALL_ADAPT | LOCK_EN, 40.0);
+    wait_far_lock(1, 40.0, "far-end lock");
+    lost_seen = -1;
+    while (received.size() - run_received0 < HOLD_DECISIONS + LOCK_WITHIN) begin
+      wait_us(20.0);
+      reg_read(STATUS, data);
+      if (!data[FAR_LOCK] && lost_seen < 0) lost_seen = received.size() - run_received0;
+    end
+    reg_read(FLAGS, data);
+    if (data[LOCK_LOST] && lost_seen < 0) lost_seen = received.size() - run_received0;
+
+    load_after("quiet9", next_period());
+    off_decision = int'((switch_pair - run_p0) / 2);
+    wait_decisions(off_decision, 200.0);
+    wait_far_lock(0, 10.0, "unlock without the far-end carrier");
+    expect_lock_lost(1, "far-end carrier off");
+    wait_decisions(off_decision + 200, 100.0);
+    stop_run();
+    made = model.decisions.size();
+    lock_at = first_lock_from(0);
+    unlock_at = first_unlock_from(1);
+    if (lost_seen >= 0 || unlock_at < off_decision)
+      fail($sformatf("locked run lost its lock at decision %0d (error average %0d, ring average %0d), seen after %0d",
+                     unlock_at, model.decisions[unlock_at].error_average, model.decisions[unlock_at].ring_average,
+                     lost_seen));
+    $display("lock_hold: locked at decision %0d, carrier off at %0d, unlocked at %0d of %0d", lock_at, off_decision,
+             unlock_at, made);
+    if (lock_at < 0 || lock_at > LOCK_WITHIN) fail($sformatf("locked at decision %0d", lock_at));
+    if (unlock_at < off_decision || unlock_at > off_decision + UNLOCK_WITHIN)
+      fail($sformatf("unlocked at decision %0d, carrier off at %0d", unlock_at, off_decision));
+    if (off_decision - lock_at < HOLD_DECISIONS) fail($sformatf("held for %0d decisions", off_decision - lock_at));
+
+    // LOCK_LOST is RW1C and holds through a ring reset, as do the lock fields
+    reg_write(LOCK, 32'h0123_0456);
+    reset_pulse(rst_ring_n, 8.0 * ring_period);
+    repeat (3) @(posedge ring_clk);
+    ring_access(0, FLAGS, 0, data, status);
+    if (status == 2) ring_access(0, FLAGS, 0, data, status);
+    if (status != 0 || !data[LOCK_LOST]) fail($sformatf("FLAGS %h after rst_ring_n", data));
+    expect_reg(LOCK, 32'hFFFF_FFFF, 32'h0123_0456, "LOCK after rst_ring_n");
+    expect_reg(CTRL, 32'hFFFF_FFFF, ALL_ADAPT | LOCK_EN, "CTRL after rst_ring_n");
+    reg_write(FLAGS, 32'h7F);
+    expect_lock_lost(1, "LOCK_LOST cleared by the other bits");
+    reg_write(FLAGS, 32'h80);
+    expect_lock_lost(0, "LOCK_LOST cleared");
+    reg_write(LOCK, LOCK_RESET);
+  endtask
+
+  // E1 for a far end that walks out of the equalizer's span and back, and the own-carrier residual while
+  // it is out with LOCK_EN set, clear, and with a zero channel estimate
+  task automatic test_lock_walk();
+    logic [31:0] data;
+    longint walk_pair;
+    int out_at;
+    int held_at;
+    int back_at;
+    int home_at;
+    int unlock_at;
+    int relock_at;
+    config_t cfg;
+    real db_enabled;
+    real db_disabled;
+    real db_zero;
+    bring_up_low("walk9");
+    configure(case_ref_delay, 65536, 0, GAINS_RESET);
+
+    // the held delay closes the eye only with x[0] in the first half of a far-end symbol
+    start_compared_run(ALL_ADAPT | LOCK_EN, 40.0);
+    wait_decisions(100, 100.0);
+    stop_run();
+    if (run_p0 % 2 == 0) begin
+      @(posedge lane_i_clk);
+      #0.001;
+      lane_i_sent++;
+      lane_q_sent++;
+    end
+
+    // start where the far end has come home, a frame or more ahead of the next walk
+    while (wrap(lane_i_sent, pair_count) < 2 * WALK_HOME + 128 || wrap(lane_i_sent, pair_count) > pair_count - 2048)
+      @(posedge lane_i_clk);
+    start_compared_run(ALL_ADAPT | LOCK_EN, 40.0);
+    if (run_p0 % 2 == 0) fail("x[0] in the second half of a far-end symbol after a skipped pair");
+
+    // far symbol j of a period sits at pair 2 j
+    walk_pair = run_p0 - wrap(run_p0, pair_count) + 2 * WALK_OUT;
+    while (walk_pair - run_p0 < 2 * (LOCK_WITHIN + 256)) walk_pair += pair_count;
+    out_at = int'((walk_pair - run_p0) / 2);
+    held_at = out_at + WALK_HELD - WALK_OUT;
+    back_at = out_at + WALK_BACK - WALK_OUT;
+    home_at = out_at + WALK_HOME - WALK_OUT;
+    wait_far_lock(1, 40.0, "far-end lock before the walk");
+    wait_decisions(held_at + WALK_UNLOCK_WITHIN, 200.0);
+    reg_read(STATUS, data);
+    if (data[FAR_LOCK]) fail("locked with the far end out of the equalizer's span");
+    expect_lock_lost(1, "walk out");
+    reg_write(CAP_CTRL, 1);
+    wait_decisions(home_at + WALK_RELOCK_WITHIN, 200.0);
+    reg_read(STATUS, data);
+    if (!data[FAR_LOCK]) fail("not locked again after the walk");
+    reg_write(CTRL, ctrl_bits);
+    close_run(5.0, 256);
+
+    unlock_at = first_unlock_from(1);
+    relock_at = first_lock_from(unlock_at);
+    $display("lock_walk: x[0] at pair %0d, locked at %0d, walk out at %0d, held from %0d, unlocked at %0d, back at %0d, home at %0d, locked again at %0d",
+             run_p0, first_lock_from(0), out_at, held_at, unlock_at, back_at, home_at, relock_at);
+    if (first_lock_from(0) > LOCK_WITHIN) fail("late first lock");
+    if (unlock_at < out_at || unlock_at > held_at + WALK_UNLOCK_WITHIN) fail($sformatf("unlocked at %0d", unlock_at));
+    if (first_lock_from(unlock_at) < back_at) fail("locked again before the far end came back");
+    if (relock_at < 0 || relock_at > home_at + WALK_RELOCK_WITHIN) fail($sformatf("locked again at %0d", relock_at));
+
+    // residual over the held span once the state has settled, on the same inputs
+    db_enabled = own_db(held_at + 128, back_at);
+    cfg = run_config;
+    cfg.lock_en = 0;
+    rerun_model(cfg, model.decisions.size());
+    db_disabled = own_db(held_at + 128, back_at);
+    for (int j = 0; j < 4; j++) cfg.chan_est[j] = cx(0, 0);
+    rerun_model(cfg, model.decisions.size());
+    db_zero = own_db(held_at + 128, back_at);
+    $display("FIGURE lockmon_walk_own_db_lock_en %0.2f", db_enabled);
+    $display("FIGURE lockmon_walk_own_db_lock_off %0.2f", db_disabled);
+    $display("FIGURE lockmon_walk_own_db_zero_estimate %0.2f", db_zero);
+    if (db_enabled > db_zero + OWN_MARGIN_DB || db_enabled < db_zero - OWN_MARGIN_DB)
+      fail($sformatf("own-carrier residual %0.2f dB with LOCK_EN, %0.2f dB with a zero estimate", db_enabled, db_zero));
+    if (db_enabled >= db_disabled)
+      fail($sformatf("own-carrier residual %0.2f dB with LOCK_EN, %0.2f dB without", db_enabled, db_disabled));
+  endtask
+
+  // E5: run boundaries after a lock never set LOCK_LOST, and FAR_LOCK follows RUNNING
+  task automatic test_lock_events();
+    string events[7] = '{"RESTART", "ENABLE cleared and set", "lane overflow", "rst_lane_i_n", "rst_lane_q_n",
+                         "rst_tx_n", "stop"};
+    logic [31:0] data;
+    longint stall_start;
+    bring_up_low("lock9");
+    configure(case_ref_delay, 65536, 0, GAINS_RESET);
+    start_compared_run(ALL_ADAPT | LOCK_EN, 40.0);
+    foreach (events[e]) begin
+      wait_far_lock(1, 40.0, {"lock before ", events[e]});
+      wait_decisions(LOCK_WITHIN + 200, 100.0);
+
+      // the lanes search for the next marker, nearly a frame away
+      do @(posedge lane_i_clk); while (wrap(lane_i_sent, marker_period) != 40);
+      case (e)
+        0: reg_write(CTRL, ctrl_bits | ENABLE | RESTART);
+        1, 6: reg_write(CTRL, ctrl_bits);
+        2: begin
+          stall_start = lane_i_sent;
+          lane_q_stopped = 1;
+        end
+        3: reset_pulse(rst_lane_i_n, 8.0 * lane_i_period);
+        4: reset_pulse(rst_lane_q_n, 8.0 * lane_q_period);
+        default: ;
+      endcase
+
+      // the transmit reset is held until the run is closed, since the window refills within 5 us
+      if (e == 5) begin
+        rst_tx_n = 0;
+        repeat (8) @(posedge tx_clk);
+        close_run(5.0);
+        prepare_run();
+        do @(posedge tx_clk); while (wrap(tx_sent, TX_MARKER_PERIOD) != 8);
+        #(tx_period / 2.0);
+        rst_tx_n = 1;
+      end else begin
+        close_run(5.0);
+      end
+      if (model.decisions.size() < LOCK_WITHIN) fail($sformatf("run before %s made only %0d decisions", events[e], model.decisions.size()));
+      if (first_unlock_from(1) >= 0) fail($sformatf("the model unlocks at %0d before %s", first_unlock_from(1), events[e]));
+      reg_read(STATUS, data);
+      if (data[RUNNING] || data[FAR_LOCK]) fail($sformatf("STATUS %h after %s", data, events[e]));
+      expect_lock_lost(0, events[e]);
+
+      if (e == 2) begin
+        expect_reg(FLAGS, 32'h0C, 32'h04, "lane I overflow");
+        lane_q_sent += lane_i_sent - stall_start;
+        lane_q_stopped = 0;
+        reg_write(FLAGS, 32'h7F);
+      end
+      if (e == 1) begin
+        start_compared_run(ctrl_bits, 40.0);
+      end else if (e == 5) begin
+        open_run(20.0);
+      end else if (e < 6) begin
+        prepare_run();
+        open_run(1.5 * real'(marker_period) * lane_i_period / 1000.0);
+      end
+    end
+    expect_reg(FLAGS, 32'hFF, 0, "flags after the run boundaries");
+  endtask
+
+  // each reset alone in mid-lock, and an access in the first ring cycle after it ends
+  task automatic test_lock_resets();
+    string names[5] = '{"rst_ring_n", "rst_lane_i_n", "rst_lane_q_n", "rst_tx_n", "rst_core_n"};
+    logic [31:0] levels = 32'h01C8_0178;
+    logic [31:0] data[4];
+    logic [7:0] addresses[4] = '{STATUS, LOCK, CTRL, FLAGS};
+    int status;
+    bring_up_low("lock9");
+    configure(case_ref_delay, 65536, 0, GAINS_RESET);
+    lock_levels = levels;
+    reg_write(LOCK, lock_levels);
+    start_compared_run(ALL_ADAPT | LOCK_EN, 40.0);
+    foreach (names[r]) begin
+      wait_far_lock(1, 40.0, {"lock before ", names[r]});
+      wait_decisions(LOCK_WITHIN + 100, 100.0);
+      do @(posedge lane_i_clk); while (wrap(lane_i_sent, marker_period) != 40);
+      case (r)
+        0: reset_pulse(rst_ring_n, 8.0 * ring_period);
+        1: reset_pulse(rst_lane_i_n, 8.0 * lane_i_period);
+        2: reset_pulse(rst_lane_q_n, 8.0 * lane_q_period);
+        3: begin
+          rst_tx_n = 0;
+          repeat (8) @(posedge tx_clk);
+          close_run(5.0);
+          prepare_run();
+          do @(posedge tx_clk); while (wrap(tx_sent, TX_MARKER_PERIOD) != 8);
+          #(tx_period / 2.0);
+          rst_tx_n = 1;
+        end
+        default: reset_pulse(rst_core_n, 8.0 * ring_period);
+      endcase
+
+      // the node drops and the core refuses frames for two cycles after their resets
+      if (r == 4) begin
+        run_open = 0;
+        lock_log = 0;
+      end
+      foreach (addresses[a]) begin
+        ring_access(0, addresses[a], 0, data[a], status);
+        if (a == 0 && status != 0) ring_access(0, addresses[a], 0, data[a], status);
+        if (addresses[a] == STATUS && status == 0 && data[a][FAR_LOCK] && !data[a][RUNNING])
+          fail($sformatf("STATUS %h after %s", data[a], names[r]));
+        if (status != 0) fail($sformatf("read of %h after %s status %0d", addresses[a], names[r], status));
+      end
+      if (r == 0) begin
+        if (!data[0][RUNNING]) fail("run stopped by rst_ring_n");
+        expect_reg(STATUS, 32'h14, 32'h14, "locked through rst_ring_n");
+      end else if (data[0][RUNNING] || data[0][FAR_LOCK]) begin
+        fail($sformatf("STATUS %h after %s", data[0], names[r]));
+      end
+      if (r < 4 && (data[1] != lock_levels || data[2] != (ALL_ADAPT | LOCK_EN | ENABLE) || data[3][LOCK_LOST]))
+        fail($sformatf("LOCK %h CTRL %h FLAGS %h after %s", data[1], data[2], data[3], names[r]));
+      if (r == 4 && (data[0] != 0 || data[1] != LOCK_RESET || data[2] != 0 || data[3] != 0))
+        fail($sformatf("STATUS %h LOCK %h CTRL %h FLAGS %h after rst_core_n", data[0], data[1], data[2], data[3]));
+
+      if (r == 3) begin
+        open_run(20.0);
+      end else if (r > 0 && r < 3) begin
+        close_run(5.0);
+        prepare_run();
+        open_run(1.5 * real'(marker_period) * lane_i_period / 1000.0);
+      end
+    end
+    run_open = 0;
+    lock_log = 0;
+    model = new();
+  endtask
+
+  // inverted levels make the state change every few decisions, which places the zero of each
+  // remodulation against the state exactly
+  task automatic test_lock_toggle();
+    int changes;
+    bring_up_low("lock9");
+    configure(case_ref_delay, 65536, 0, GAINS_RESET);
+    lock_levels = 32'h00F0_0100;
+    reg_write(LOCK, lock_levels);
+    start_compared_run(ALL_ADAPT | LOCK_EN, 40.0);
+    wait_decisions(3000, 200.0);
+    stop_run();
+    changes = 0;
+    for (int n = 1; n < model.decisions.size(); n++) changes += (model.decisions[n].locked != model.decisions[n-1].locked);
+    $display("lock_toggle: %0d changes of state in %0d decisions", changes, model.decisions.size());
+    if (changes < 20) fail($sformatf("only %0d changes of state", changes));
+    check_run_lock_lost("toggling levels");
+  endtask
+
   function automatic real test_watchdog(string name);
     case (name)
+      "lock_hold": return 1500.0;
+      "lock_walk": return 1000.0;
+      "lock_events": return 1200.0;
+      "lock_resets": return 800.0;
       "refwin": return 800.0;
       "start_index": return 800.0;
       "deskew_phase": return 2000.0;
@@ -1588,6 +2067,11 @@
       "deskew_phase": test_deskew_phase();
       "saturation": test_saturation();
       "wander": test_wander();
+      "lock_hold": test_lock_hold();
+      "lock_walk": test_lock_walk();
+      "lock_events": test_lock_events();
+      "lock_resets": test_lock_resets();
+      "lock_toggle": test_lock_toggle();
       default: fail({"unknown test ", name});
     endcase
   endtask
