module lock_hold_tb;
  import pcc_model_pkg::*;

  localparam int PAIRS_MAX = 1 << 20;

  logic [23:0] pairs[PAIRS_MAX];
  logic [23:0] echo[PAIRS_MAX];
  logic [3:0] tx[PAIRS_MAX / 2];
  logic [31:0] chan[4];
  string stream;
  int pair_count;
  int p0;
  int offset;
  int made;
  int lock_en;
  int lock_level;
  int unlock_level;
  pcc_model model;
  config_t cfg;

  initial begin
    if (!$value$plusargs("stream=%s", stream)) $fatal(1, "no +stream");
    if (!$value$plusargs("pairs=%d", pair_count)) $fatal(1, "no +pairs");
    if (pair_count > PAIRS_MAX) $fatal(1, "stream longer than %0d pairs", PAIRS_MAX);
    if (!$value$plusargs("p0=%d", p0)) p0 = 1001;
    if (!$value$plusargs("offset=%d", offset)) offset = -96;
    if (!$value$plusargs("made=%d", made)) made = pair_count / 2 - p0 / 2 - 64;
    if (!$value$plusargs("lock_en=%d", lock_en)) lock_en = 0;
    if (!$value$plusargs("lock=%d", lock_level)) lock_level = 384;
    if (!$value$plusargs("unlock=%d", unlock_level)) unlock_level = 448;
    $readmemh({stream, "/pairs.hex"}, pairs, 0, pair_count - 1);
    $readmemh({stream, "/echo.hex"}, echo, 0, pair_count - 1);
    $readmemh({stream, "/tx.hex"}, tx, 0, pair_count / 2 - 1);
    $readmemh({stream, "/chan.hex"}, chan);

    // gains and steps at reset, every adaptation on
    cfg.step = 65536;
    cfg.trim = 0;
    cfg.mu_init = 0;
    cfg.mu_replica = 4;
    cfg.mu_eq = 2;
    cfg.kp = 2;
    cfg.ki = 12;
    cfg.adapt_en = 1;
    cfg.eq_adapt_en = 1;
    cfg.loop_en = 1;
    cfg.lock_en = lock_en;
    cfg.lock_level = lock_level;
    cfg.unlock_level = unlock_level;
    for (int j = 0; j < 4; j++) cfg.chan_est[j] = cx(sext(chan[j] >> 16, 12), sext(chan[j], 12));

    model = new();
    model.start_run(cfg);
    for (int k = 0; k < model.pairs_needed(made + 6); k++) begin
      automatic logic [23:0] pair = pairs[(p0 + k) % pair_count];
      automatic logic [23:0] alone = echo[(p0 + k) % pair_count];
      model.x_i.push_back(int'(sext(pair[23:12], 12)));
      model.x_q.push_back(int'(sext(pair[11:0], 12)));
      model.echo_i.push_back(int'(sext(alone[23:12], 12)));
      model.echo_q.push_back(int'(sext(alone[11:0], 12)));
    end
    for (int m = 0; m < made + 6; m++)
      model.reference.push_back(int'(tx[((p0 + 1) / 2 + m + offset + pair_count) % (pair_count / 2)]));
    model.run(made, made + 6);

    // x[0] is pair p0, so decision n sees far-end symbol (p0 + 1) / 2 + n at the centre tap
    $display("RUN stream %s p0 %0d made %0d first_symbol %0d first_lock %0d first_unlock %0d", stream, p0, made,
             (p0 + 1) / 2, model.first_lock, model.first_unlock);
    foreach (model.decisions[n])
      $display("%0d %0d %0d %0d %0d", model.decisions[n].index, model.decisions[n].error_metric,
               model.decisions[n].error_average, model.decisions[n].ring_average, model.decisions[n].locked);
    $finish;
  end
endmodule
