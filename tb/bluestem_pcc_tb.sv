`timescale 1ns / 1ps

module bluestem_pcc_tb;
  import pcc_model_pkg::*;

  localparam logic [7:0] NODE = 8'h2A;
  localparam int PAIR_MAX = 8192;
  localparam int SYMBOL_MAX = 4096;
  localparam int TX_MARKER_PERIOD = 64;
  // a read frame is taken on clk_core about 297 ns after its first byte
  localparam real PROBE_LEAD = 297.0;
  localparam real PROBE_STEP = 2.5;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] FLAGS = 8'h03;
  localparam logic [7:0] REF_DELAY = 8'h04;
  localparam logic [7:0] REF_START = 8'h05;
  localparam logic [7:0] START_INDEX = 8'h06;
  localparam logic [7:0] REF_DIST = 8'h07;
  localparam logic [7:0] STEP = 8'h08;
  localparam logic [7:0] MU_INIT = 8'h09;
  localparam logic [7:0] GAINS = 8'h0A;
  localparam logic [7:0] TRIM = 8'h0B;
  localparam logic [7:0] CHAN_EST0 = 8'h0C;
  localparam logic [7:0] CAP_CTRL = 8'h10;
  localparam logic [7:0] CAP_ADDR = 8'h11;
  localparam logic [7:0] CAP_DATA = 8'h12;
  localparam logic [7:0] DEC_COUNT = 8'h13;
  localparam logic [7:0] DEC_DROP = 8'h14;

  localparam logic [31:0] ENABLE = 32'h01;
  localparam logic [31:0] ADAPT_EN = 32'h02;
  localparam logic [31:0] EQ_ADAPT_EN = 32'h04;
  localparam logic [31:0] LOOP_EN = 32'h08;
  localparam logic [31:0] TRIM_EN = 32'h10;
  localparam logic [31:0] RESTART = 32'h100;
  localparam logic [31:0] ALL_ADAPT = ADAPT_EN | EQ_ADAPT_EN | LOOP_EN;
  localparam logic [31:0] GAINS_RESET = 32'h1C224;

  localparam int ALIGNED = 0;
  localparam int REF_FILLED = 1;
  localparam int RUNNING = 2;
  localparam int GATE_OPEN = 3;

  localparam int SKEW_ERR = 0;
  localparam int ALIGN_LOST = 1;
  localparam int REF_ERR = 4;
  localparam int DEC_OVF = 5;
  localparam int RANGE_ERR = 6;

  // clocks and ports
  real core_period = 8.51;
  real lane_i_period = 20.0;
  real lane_q_period = 20.0;
  real tx_period = 40.0;
  real ring_period = 50.0;

  logic clk_core = 0;
  logic lane_i_clk = 0;
  logic lane_q_clk = 0;
  logic tx_clk = 0;
  logic ring_clk = 0;
  logic rst_core_n = 0;
  logic rst_lane_i_n = 0;
  logic rst_lane_q_n = 0;
  logic rst_tx_n = 0;
  logic rst_ring_n = 0;
  logic [11:0] lane_i_data = 0;
  logic lane_i_marker = 0;
  logic [11:0] lane_q_data = 0;
  logic lane_q_marker = 0;
  logic [3:0] tx_symbol = 0;
  logic tx_marker = 0;
  logic tx_valid = 0;
  logic [7:0] dec_soft_i;
  logic [7:0] dec_soft_q;
  logic dec_valid;
  logic dec_ready = 1;
  logic [7:0] ring_in_data = 0;
  logic ring_in_frame = 0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 0;
  logic [17:0] scan_in = 0;
  logic [17:0] scan_out;

  bluestem_pcc dut (.*);

  // stimulus
  logic [23:0] pairs[PAIR_MAX];
  logic [3:0] symbols[SYMBOL_MAX];
  logic [31:0] params[8];
  int pair_count;
  int marker_period;
  int case_ref_delay;
  logic [31:0] case_chan_est[4];

  string test_name;
  int seed;
  real watchdog_us;

  function automatic int wrap(longint value, longint period);
    longint result = value % period;
    return int'((result < 0) ? result + period : result);
  endfunction

  bit failed = 0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s: %s at %0t", test_name, message, $realtime);
    failed = 1;
    $finish;
  endfunction

  function automatic void load_case(string name);
    $readmemh({"tests/cases/", name, "_pairs.hex"}, pairs);
    $readmemh({"tests/cases/", name, "_tx.hex"}, symbols);
    $readmemh({"tests/cases/", name, "_param.hex"}, params);
    pair_count = int'(params[0]);
    marker_period = int'(params[1]);
    case_ref_delay = int'(params[2]);
    for (int j = 0; j < 4; j++) case_chan_est[j] = params[3+j];
    if (pair_count != PAIR_MAX || marker_period < 1024) fail({"bad case ", name});
  endfunction

  // clock phases follow +seed, since the generators start before the test seeds $urandom
  function automatic real start_phase(int clock, real period);
    int value = 1;
    longint mix;
    void'($value$plusargs("seed=%d", value));
    mix = (longint'(value) * 48271 + longint'(clock) * 40503 + 12345) % 1000003;
    return period * real'(mix % 1000) / 1000.0;
  endfunction

  initial begin
    #(start_phase(0, 8.51));
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  real lane_i_start = start_phase(1, 20.0);
  real lane_q_start = start_phase(2, 20.0);

  // a stopped lane clock is held low and resumes on its own grid, which keeps its phase
  bit lane_i_stopped = 0;
  bit lane_i_level = 0;
  bit lane_q_stopped = 0;
  bit lane_q_level = 0;

  initial begin
    #(lane_i_start);
    forever begin
      #(lane_i_period / 2.0) lane_i_level = ~lane_i_level;
      lane_i_clk = lane_i_level && !lane_i_stopped;
    end
  end

  // a slip stretches one low phase of lane Q, which moves its grid against lane I
  real lane_q_slip = 0.0;

  initial begin
    #(lane_q_start);
    forever begin
      #(lane_q_period / 2.0) lane_q_level = ~lane_q_level;
      lane_q_clk = lane_q_level && !lane_q_stopped;
      if (!lane_q_level && lane_q_slip > 0.0) begin
        #(lane_q_slip);
        lane_q_slip = 0.0;
      end
    end
  end

  initial begin
    #(start_phase(3, 40.0));
    forever begin
      #(tx_period / 2.0) tx_clk = ~tx_clk;
    end
  end

  initial begin
    #(start_phase(4, 50.0));
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  // lane streams, lane Q carries pair k - skew at its sample k
  longint lane_i_sent = 0;
  longint lane_q_sent = 0;
  int skew = 0;

  real lane_i_marker_time = 0.0;
  real lane_q_marker_time = 0.0;

  // every input changes on the falling edge of its clock
  always @(negedge lane_i_clk) begin
    lane_i_data = pairs[wrap(lane_i_sent, pair_count)][23:12];
    lane_i_marker = (wrap(lane_i_sent, marker_period) == 0);
    if (lane_i_marker) lane_i_marker_time = $realtime;
    lane_i_sent = lane_i_sent + 1;
  end

  always @(negedge lane_q_clk) begin
    lane_q_data = pairs[wrap(lane_q_sent - skew, pair_count)][11:0];
    lane_q_marker = (wrap(lane_q_sent - skew, marker_period) == 0);
    if (lane_q_marker) lane_q_marker_time = $realtime;
    lane_q_sent = lane_q_sent + 1;
  end

  // lane clock edges since both resets of a writer were released. The reset passes two
  // synchronizer stages, so after edge n the writer has written n - 2 samples.
  int lane_i_age = 0;
  int lane_q_age = 0;

  always @(posedge lane_i_clk) lane_i_age <= (rst_core_n && rst_lane_i_n) ? lane_i_age + 1 : 0;
  always @(posedge lane_q_clk) lane_q_age <= (rst_core_n && rst_lane_q_n) ? lane_q_age + 1 : 0;

  // transmit stream and the mirror of what the window holds since rst_tx_n
  longint tx_sent = 0;
  int tx_valid_period = 1;
  byte unsigned written[$];
  longint written_base = 0;
  bit tx_seeking = 1;
  int tx_words = 0;
  real tx_word_edge = 0.0;

  always @(negedge tx_clk) begin
    automatic logic [3:0] symbol = symbols[wrap(tx_sent, SYMBOL_MAX)];
    automatic logic marker = (wrap(tx_sent, TX_MARKER_PERIOD) == 0);
    automatic logic valid = (wrap(tx_sent, tx_valid_period) == 0);
    tx_symbol = symbol;
    tx_marker = marker;
    tx_valid = valid;
    tx_sent = tx_sent + 1;
    if (!rst_tx_n) begin
      tx_seeking = 1;
      tx_words = 0;
    end else if (valid && (!tx_seeking || marker)) begin
      if (tx_seeking) written_base = written.size();
      tx_seeking = 0;
      written.push_back(byte'(symbol));
      // the writer samples the symbol at the next rising edge and moves its word pointer one edge later
      if ((written.size() - written_base) % 8 == 0) begin
        tx_words++;
        tx_word_edge = $realtime + 1.5 * tx_period;
      end
    end
  end

  // decision monitor
  logic [15:0] received[$];
  longint transfer_time[$];
  int dec_ready_mode = 0;
  int dec_ready_low = 0;
  bit dec_hold = 0;
  logic dec_valid_last = 0;
  logic dec_ready_last = 1;
  int core_reset_age = 0;

  always @(posedge clk_core) begin
    if (dec_valid && dec_ready) begin
      received.push_back({dec_soft_i, dec_soft_q});
      transfer_time.push_back(longint'($realtime * 1000.0));
    end
    // the port reset reaches the buffer through a two-stage synchronizer
    core_reset_age <= rst_core_n ? 0 : core_reset_age + 1;
    if (rst_core_n && core_reset_age == 0 && dec_valid_last && !dec_ready_last && !dec_valid)
      fail("dec_valid fell without a transfer");
    if (core_reset_age > 4 && dec_valid !== 1'b0) fail("dec_valid high in core reset");
    dec_valid_last <= dec_valid;
    dec_ready_last <= dec_ready;
  end

  // short random stalls stay well inside the buffer
  always @(negedge clk_core) begin
    if (dec_ready_low > 0) dec_ready_low = dec_ready_low - 1;
    else if (dec_ready_mode == 1 && $urandom_range(0, 63) == 0) dec_ready_low = int'($urandom_range(1, 24));
    dec_ready = !dec_hold && dec_ready_low == 0;
  end

  // ring master
  logic [7:0] response_bytes[$];
  logic [63:0] responses[$];
  bit trace_ring = 0;
  bit ring_cut = 0;

  // a frame cut by rst_ring_n is no response
  always @(posedge ring_clk) begin
    if (trace_ring && (ring_out_frame || ring_in_frame))
      $display("%0t ring in %b %h out %b %h", $realtime, ring_in_frame, ring_in_data, ring_out_frame, ring_out_data);
    if (!rst_ring_n) begin
      response_bytes.delete();
      ring_cut = 1;
    end else if (ring_out_frame) begin
      response_bytes.push_back(ring_out_data);
    end else if (response_bytes.size() > 0) begin
      automatic logic [63:0] frame = 0;
      foreach (response_bytes[b]) frame[55:0] = {frame[47:0], response_bytes[b]};
      frame[63:56] = 8'(response_bytes.size());
      responses.push_back(frame);
      response_bytes.delete();
    end
  end

  task automatic send_frame(logic [7:0] frame_bytes[$]);
    foreach (frame_bytes[b]) begin
      @(negedge ring_clk);
      ring_in_data = frame_bytes[b];
      ring_in_frame = 1;
    end
    @(negedge ring_clk);
    ring_in_frame = 0;
    ring_in_data = 0;
  endtask

  // one access; status 2 means that no response came
  bit ring_request = 0;
  bit ring_write;
  logic [7:0] ring_address;
  logic [31:0] ring_data;
  logic [31:0] ring_read_data;
  int ring_status;

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                             output int status);
    ring_write = write;
    ring_address = address;
    ring_data = data;
    ring_request = 1;
    wait (!ring_request);
    read_data = ring_read_data;
    status = ring_status;
  endtask

  initial begin
    logic [7:0] request[$];
    logic [63:0] frame;
    forever begin
      wait (ring_request);
      request.delete();
      request.push_back({ring_write, NODE[6:0]});
      request.push_back(ring_address);
      for (int b = 3; b >= 0; b--) request.push_back(ring_data[8*b+:8]);
      responses.delete();
      send_frame(request);
      ring_status = 2;
      ring_read_data = 0;
      for (int cycle = 0; cycle < 64; cycle++) begin
        @(posedge ring_clk);
        if (responses.size() > 0) begin
          frame = responses.pop_front();
          if (ring_cut && frame[63:56] != 7) continue;
          if (frame[63:56] != 7 || frame[55:48] != request[0] || frame[47:40] != ring_address) fail($sformatf("bad response %h", frame));
          ring_read_data = frame[39:8];
          ring_status = int'(frame[7:0]);
          if (ring_status == 0 && ring_write && ring_read_data != ring_data)
            fail($sformatf("write response %h", frame));
          if (ring_status > 1) fail($sformatf("bad status %h", frame));
          ring_cut = 0;
          break;
        end
      end
      ring_request = 0;
    end
  end

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int status;
    ring_access(0, address, 0, data, status);
    if (status != 0) fail($sformatf("read of %h status %0d", address, status));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] echo;
    int status;
    ring_access(1, address, data, echo, status);
    if (status != 0) fail($sformatf("write of %h status %0d", address, status));
  endtask


  task automatic expect_reg(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic wait_status(int bit_index, bit level, real timeout_us, string what);
    logic [31:0] data;
    real limit = $realtime + timeout_us * 1000.0;
    do begin
      reg_read(STATUS, data);
      if (data[bit_index] == level) return;
    end while ($realtime < limit);
    fail({"timeout waiting for ", what});
  endtask

  task automatic wait_us(real time_us);
    #(time_us * 1000.0);
  endtask

  // configuration shadow
  logic [31:0] ctrl_bits;
  logic [31:0] ref_delay;
  logic [31:0] step;
  logic [31:0] mu_init;
  logic [31:0] gains;
  logic [31:0] chan_est[4];

  task automatic configure(int delay, logic [31:0] step_value, logic [31:0] mu_value, logic [31:0] gains_value);
    ref_delay = delay;
    step = step_value;
    mu_init = mu_value;
    gains = gains_value;
    chan_est = case_chan_est;
    reg_write(REF_DELAY, ref_delay);
    reg_write(STEP, step);
    reg_write(MU_INIT, mu_init);
    reg_write(GAINS, gains);
    for (int j = 0; j < 4; j++) reg_write(CHAN_EST0 + 8'(j), chan_est[j]);
  endtask

  // resets
  task automatic reset_all(real hold_ns);
    rst_core_n = 0;
    rst_lane_i_n = 0;
    rst_lane_q_n = 0;
    rst_tx_n = 0;
    rst_ring_n = 0;
    #(hold_ns);

    // release away from a transmit marker, so that the mirror and the writer agree on address 0
    do @(posedge tx_clk); while (wrap(tx_sent, TX_MARKER_PERIOD) != 8);
    #(tx_period / 2.0);
    rst_core_n = 1;
    rst_lane_i_n = 1;
    rst_lane_q_n = 1;
    rst_tx_n = 1;
    rst_ring_n = 1;
    repeat (4) @(posedge ring_clk);
  endtask

  // model runs
  pcc_model model;
  bit run_open = 0;
  int run_runs;
  longint run_p0;
  longint run_reference0;
  int run_received0;
  logic [31:0] run_count0;
  int run_drop_at;
  int run_drop_count;
  int runs_seen;
  int runs_compared = 0;
  config_t run_config;
  cplx_t captured[1024];
  bit capture_check = 0;
  longint lane_at_poll;

  function automatic config_t model_config(logic [31:0] ctrl_value, logic [31:0] trim_value);
    config_t cfg;
    cfg.step = int'(step[17:0]);
    cfg.trim = int'(sext(trim_value, 12));
    cfg.mu_init = int'(mu_init[9:0]);
    cfg.mu_replica = int'(gains[3:0]);
    cfg.mu_eq = int'(gains[7:4]);
    cfg.kp = int'(gains[11:8]);
    cfg.ki = int'(gains[15:12]);
    cfg.adapt_en = ctrl_value[1];
    cfg.eq_adapt_en = ctrl_value[2];
    cfg.loop_en = ctrl_value[3];
    for (int j = 0; j < 4; j++) cfg.chan_est[j] = cx(sext(chan_est[j] >> 16, 12), sext(chan_est[j], 12));
    return cfg;
  endfunction

  // call while no run is active and every decision has been taken
  task automatic prepare_run();
    logic [31:0] data;
    lane_at_poll = lane_i_sent;
    run_received0 = received.size();
    reg_read(START_INDEX, data);
    runs_seen = int'(data[31:16]);
    reg_read(DEC_COUNT, run_count0);
    reg_read(TRIM, data);
    run_config = model_config(ctrl_bits, data);
    reg_read(START_INDEX, data);
    if (int'(data[31:16]) != runs_seen) fail("a run started before the decision count was read");
    run_drop_at = -1;
    run_drop_count = 0;
  endtask

  // locates x[0] and R0 of the run that has just started; x[0] was sent
  // before this read and after the previous poll
  task automatic open_run(real timeout_us);
    logic [31:0] data;
    longint sent;
    longint lower;
    real limit = $realtime + timeout_us * 1000.0;
    forever begin
      lower = lane_at_poll;
      lane_at_poll = lane_i_sent;
      reg_read(START_INDEX, data);
      sent = lane_i_sent;
      if (int'(data[31:16]) != runs_seen) break;
      if ($realtime > limit) begin
        logic [31:0] status;
        logic [31:0] flags;
        reg_read(STATUS, status);
        reg_read(FLAGS, flags);
        fail($sformatf("no run started, STATUS %h FLAGS %h", status, flags));
      end
    end
    if (int'(data[31:16]) != wrap(runs_seen + 1, 65536)) fail("more than one run started");
    runs_seen = int'(data[31:16]);
    if (data[15:0] >= marker_period) fail($sformatf("START_INDEX %0d", data[15:0]));
    run_p0 = sent - wrap(sent - longint'(data[15:0]), marker_period);
    if (run_p0 < lower - 8) fail("START_INDEX read too late to place x[0]");
    place_reference();
    run_open = 1;
  endtask

  task automatic place_reference();
    logic [31:0] start;
    reg_read(REF_START, start);
    run_reference0 = longint'(written.size()) - written_base - longint'(ref_delay[13:0]);
    run_reference0 = run_reference0 - wrap(run_reference0 - longint'(start[13:0]), 16384);
    if (run_reference0 < 0) fail("REF_START outside the written window");
    run_reference0 += written_base;
  endtask

  // waits for the run to end, then compares its decisions and keeps the model state
  task automatic close_run(real timeout_us, int capture_words = 0);
    logic [31:0] count;
    logic [31:0] data;
    int made;
    int symbols;
    int index;
    int mismatches;
    if (!run_open) fail("close without a run");
    wait_status(RUNNING, 0, timeout_us, "run stop");
    reg_read(DEC_COUNT, count);
    reg_read(START_INDEX, data);
    if (int'(data[31:16]) != runs_seen) fail("next run started before the count was read");
    made = int'(count - run_count0);
    symbols = made + 6;
    model.start_run(run_config);
    for (int k = 0; k < model.pairs_needed(symbols); k++) begin
      automatic logic [23:0] pair = pairs[wrap(run_p0 + k, pair_count)];
      model.x_i.push_back(int'(sext(pair[23:12], 12)));
      model.x_q.push_back(int'(sext(pair[11:0], 12)));
    end
    for (int m = 0; m < symbols; m++) begin
      if (run_reference0 + m >= written.size()) fail("reference beyond the writer");
      model.reference.push_back(int'(written[run_reference0+m]));
    end
    model.run(made, symbols);
    if (capture_words > 0) check_capture(capture_words);

    // the dropped decisions are the newest ones that met a full buffer
    repeat (200) @(posedge clk_core);
    if (dec_valid) fail("decisions left in the buffer");
    if (received.size() - run_received0 != made - run_drop_count)
      fail($sformatf("%0d decisions made, %0d dropped, %0d transferred", made, run_drop_count,
                     received.size() - run_received0));
    index = run_received0;
    mismatches = 0;
    for (int n = 0; n < made; n++) begin
      if (run_drop_at >= 0 && n >= run_drop_at && n < run_drop_at + run_drop_count) continue;
      if (received[index] != {8'(model.decisions[n].soft_i), 8'(model.decisions[n].soft_q)}) begin
        if (mismatches < 8)
          $display("decision %0d of run %0d (drops from %0d): soft %0d %0d, model %0d %0d", n, runs_seen, run_drop_at,
                   $signed(received[index][15:8]), $signed(received[index][7:0]), model.decisions[n].soft_i,
                   model.decisions[n].soft_q);
        mismatches++;
      end
      index++;
    end
    if (mismatches > 0) fail($sformatf("%0d of %0d decisions differ from the model", mismatches, made));
    else $display("run %0d: %0d decisions match the model (x[0] at pair %0d, R0 %0d)", runs_seen, made, run_p0,
                  (run_reference0 - written_base) % 16384);
    runs_compared++;
    run_open = 0;
    run_count0 = count;
    run_received0 = received.size();
    run_drop_at = -1;
    run_drop_count = 0;
  endtask

  task automatic start_compared_run(logic [31:0] ctrl_value, real timeout_us);
    ctrl_bits = ctrl_value;
    prepare_run();
    reg_write(CTRL, ctrl_bits | ENABLE);
    open_run(timeout_us);
  endtask

  task automatic stop_run();
    reg_write(CTRL, ctrl_bits);
    close_run(5.0);
  endtask

  task automatic wait_decisions(int count, real timeout_us);
    real limit = $realtime + timeout_us * 1000.0;
    while (received.size() - run_received0 < count) begin
      @(posedge clk_core);
      if ($realtime > limit) fail($sformatf("only %0d decisions", received.size() - run_received0));
    end
  endtask

  task automatic bring_up(string case_name, real lane_ns, real tx_ns);
    load_case(case_name);
    lane_i_period = lane_ns;
    lane_q_period = lane_ns;
    tx_period = tx_ns;
    skew = 0;
    tx_valid_period = 1;
    dec_ready_mode = 0;
    run_open = 0;
    reset_all(1000.0);
    model = new();
    expect_reg(ID, 32'hFFFF_FFFF, 32'h50434331, "ID");
  endtask

  // tests
  task automatic test_workload();
    int first;
    int last;
    real rate;
    bring_up("base", 17.1, 34.2);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(2600, 200.0);
    first = run_received0 + 300;
    last = run_received0 + 2500;
    rate = 2.0 * real'(last - first) / (real'(transfer_time[last] - transfer_time[first]) / 1.0e6);
    $display("FIGURE throughput_msps %0.2f", rate);
    if (rate < 58.4) fail($sformatf("throughput %0.2f", rate));
    stop_run();
  endtask

  task automatic test_nominal();
    bring_up("base", 20.0, 40.0);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    dec_ready_mode = 1;
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(1200, 100.0);
    stop_run();
    configure(case_ref_delay + 3, 65536 + 77, $urandom_range(0, 1023), 32'h1B335);
    start_compared_run(ADAPT_EN | LOOP_EN, 40.0);
    wait_decisions(800, 100.0);
    stop_run();
    configure(case_ref_delay - 2, 65536 - 120, $urandom_range(0, 1023), 32'h1D213);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(600, 100.0);
    stop_run();

    // a large integral gain, so that the low integrator bits reach the phase, and a small
    // equalizer step, so that the high bits of the gradient sum reach the taps
    configure(case_ref_delay, 65536, $urandom_range(0, 1023), 32'h173C4);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(800, 100.0);
    stop_run();
    dec_ready_mode = 0;
  endtask

  // a trim run is exact only given the trim sequence, so its decisions are not compared
  task automatic test_drift();
    logic [31:0] data;
    int distance;
    int trim_last;
    bring_up("base", 20.0, 40.04);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    reg_write(CTRL, ALL_ADAPT | TRIM_EN | ENABLE);
    wait_status(RUNNING, 1, 40.0, "drift run");
    trim_last = 0;
    while ($realtime < 220000.0) begin
      wait_us(4.0);
      reg_read(REF_DIST, data);
      distance = int'(data[13:0]);
      if (distance < case_ref_delay - 8 || distance > case_ref_delay + 8)
        fail($sformatf("REF_DIST %0d against REF_DELAY %0d", distance, case_ref_delay));
      reg_read(TRIM, data);
      trim_last = int'(sext(data, 12));
      reg_read(STATUS, data);
      if (!data[RUNNING]) fail("drift run stopped");
    end
    if (trim_last <= 0) fail($sformatf("TRIM %0d after 200 us", trim_last));
    $display("drift: TRIM %0d, REF_DIST within 8 of %0d", trim_last, case_ref_delay);
    expect_reg(FLAGS, 32'h7F, 0, "drift flags");

    // a stalled and then a hurried writer move the distance by over 100 symbols, which saturates
    // both trim terms at the largest gain
    reg_write(CTRL, ALL_ADAPT);
    wait_status(RUNNING, 0, 5.0, "drift stop");
    configure(400, 65536, 0, GAINS_RESET | 32'hF0000);
    reg_write(CTRL, ALL_ADAPT | TRIM_EN | ENABLE);
    wait_status(RUNNING, 1, 40.0, "trim run");
    wait_us(4.0);
    tx_valid_period = 2;
    wait_us(12.0);
    tx_valid_period = 1;
    wait_trim(2047, 100.0);
    tx_period = 20.0;
    wait_us(24.0);
    tx_period = 40.04;
    wait_trim(-2048, 100.0);
    expect_reg(STATUS, 32'h04, 32'h04, "trim run stopped");
    expect_reg(FLAGS, 32'h7F, 0, "trim run flags");
  endtask

  task automatic wait_trim(int expected, real timeout_us);
    logic [31:0] data;
    real limit = $realtime + timeout_us * 1000.0;
    do begin
      wait_us(2.0);
      reg_read(TRIM, data);
      if (int'(sext(data, 12)) == expected) return;
    end while ($realtime < limit);
    fail($sformatf("TRIM %0d, expected %0d", int'(sext(data, 12)), expected));
  endtask

  task automatic test_idle();
    logic [31:0] data;
    logic [31:0] drops;
    logic [31:0] count;
    int queued;
    bring_up("base", 20.0, 40.0);
    configure(case_ref_delay, 65536, 5, GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(400, 100.0);
    reg_read(DEC_DROP, drops);
    fork
      reg_write(CTRL, ctrl_bits);
      begin
        repeat (4) @(posedge ring_clk);
        dec_hold = 1;
      end
    join
    wait_status(RUNNING, 0, 5.0, "idle");
    reg_read(DEC_DROP, data);
    if (data != drops) fail("decisions dropped before the stop");
    repeat (40) @(posedge clk_core);
    expect_reg(STATUS, 32'h0C, 0, "idle status");
    reg_read(DEC_COUNT, count);
    queued = int'(count - run_count0) - (received.size() - run_received0);
    if (queued < 1 || queued > 8) fail($sformatf("%0d decisions queued", queued));
    for (int i = 0; i < 10; i++) begin
      wait_us(2.0);
      expect_reg(STATUS, 32'h0C, 0, "idle status");
      if (!dec_valid) fail("queued decisions lost while idle");
    end
    expect_reg(DEC_COUNT, 32'hFFFF_FFFF, count, "idle decision count");
    dec_hold = 0;
    close_run(2.0);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(500, 100.0);
    stop_run();
    reg_write(CTRL, RESTART);
    wait_us(2.0);
    expect_reg(STATUS, 32'h0C, 0, "restart while idle");
    start_compared_run(ADAPT_EN, 40.0);
    wait_decisions(200, 100.0);
    stop_run();
  endtask

  task automatic test_deskew();
    logic [31:0] data;
    int skews[6] = '{8, -8, 9, -9, 10, -10};
    longint stall_start;
    bring_up("alt", 20.0, 40.0);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    foreach (skews[s]) begin
      skew = skews[s];
      reg_write(FLAGS, 32'h7F);
      if (skew == 10 || skew == -10) begin
        reg_write(CTRL, ALL_ADAPT | ENABLE);
        wait_us(1.5 * real'(marker_period) * lane_i_period / 1000.0);
        reg_read(STATUS, data);
        if (data[RUNNING] || data[ALIGNED]) fail($sformatf("skew %0d aligned", skew));
        expect_reg(FLAGS, 32'h01, 32'h01, "skew error");
        expect_reg(START_INDEX, 32'hFFFF_0000, runs_seen << 16, "no run at skew 10");
        reg_write(CTRL, ALL_ADAPT);
      end else if (skew == 9 || skew == -9) begin
        ctrl_bits = ALL_ADAPT;
        prepare_run();
        reg_write(CTRL, ALL_ADAPT | ENABLE);
        wait_us(1.5 * real'(marker_period) * lane_i_period / 1000.0);
        reg_read(STATUS, data);
        if (data[RUNNING]) begin
          open_run(1.0);
          wait_decisions(200, 100.0);
          stop_run();
        end else begin
          expect_reg(FLAGS, 32'h01, 32'h01, "skew 9 refused");
          reg_write(CTRL, ALL_ADAPT);
          $display("skew %0d refused", skew);
        end
      end else begin
        start_compared_run(ALL_ADAPT, 1.5 * real'(marker_period) * lane_i_period / 1000.0);
        wait_decisions(300, 100.0);
        stop_run();
      end
    end
    // lane Q skips its marker sample, so the marker pair differs and the search sees a skew error
    skew = 0;
    start_compared_run(ALL_ADAPT, 1.5 * real'(marker_period) * lane_i_period / 1000.0);
    wait_decisions(200, 100.0);
    reg_write(FLAGS, 32'h7F);
    do @(posedge lane_q_clk); while (wrap(lane_q_sent - skew, marker_period) != 0);
    skew = -1;
    close_run(5.0);
    expect_reg(FLAGS, 32'h7F, 32'h03, "alignment lost");
    prepare_run();
    open_run(1.5 * real'(marker_period) * lane_i_period / 1000.0);
    wait_decisions(200, 100.0);

    // one lane stops and the other overflows, then the stopped lane resumes past the samples
    // that it missed
    reg_write(FLAGS, 32'h7F);
    stall_start = lane_i_sent;
    lane_q_stopped = 1;
    close_run(5.0);
    expect_reg(FLAGS, 32'h7F, 32'h04, "lane I overflow");
    lane_q_sent += lane_i_sent - stall_start;
    lane_q_stopped = 0;
    reg_write(FLAGS, 32'h7F);
    prepare_run();
    open_run(1.5 * real'(marker_period) * lane_i_period / 1000.0);
    wait_decisions(200, 100.0);

    reg_write(FLAGS, 32'h7F);
    stall_start = lane_q_sent;
    lane_i_stopped = 1;
    close_run(5.0);
    expect_reg(FLAGS, 32'h7F, 32'h08, "lane Q overflow");
    lane_i_sent += lane_q_sent - stall_start;
    lane_i_stopped = 0;
    reg_write(FLAGS, 32'h7F);
    prepare_run();
    open_run(1.5 * real'(marker_period) * lane_i_period / 1000.0);
    wait_decisions(200, 100.0);
    stop_run();

    skew = -8;
    lane_i_period = 40.0;
    lane_q_period = 40.0;
    tx_period = 80.0;
    wait_us(1.0);
    start_compared_run(ALL_ADAPT, 1.5 * real'(marker_period) * lane_i_period / 1000.0);
    wait_decisions(200, 100.0);
    stop_run();
  endtask

  task automatic test_refwin();
    logic [31:0] data;
    bring_up("base", 20.0, 40.0);
    configure(15, 65536, 0, GAINS_RESET);
    reg_write(CTRL, ALL_ADAPT | ENABLE);
    wait_us(25.0);
    expect_reg(FLAGS, 32'h40, 32'h40, "range flag at 15");
    expect_reg(STATUS, 32'h04, 0, "no run at 15");
    reg_write(CTRL, ALL_ADAPT);
    reg_write(REF_DELAY, 16321);
    reg_write(FLAGS, 32'h7F);
    reg_write(CTRL, ALL_ADAPT | ENABLE);
    wait_us(4.0);
    expect_reg(FLAGS, 32'h40, 32'h40, "range flag at 16321");
    expect_reg(STATUS, 32'h04, 0, "no run at 16321");
    reg_write(CTRL, ALL_ADAPT);
    ref_delay = 16;
    reg_write(REF_DELAY, ref_delay);
    reg_write(FLAGS, 32'h7F);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(300, 100.0);
    stop_run();

    // a fast writer brings the address near the wrap and fills the long delay
    tx_period = 10.0;
    while (written.size() - written_base < 16384 - 200) @(posedge tx_clk);
    tx_period = 40.0;
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(400, 100.0);
    stop_run();
    if (run_reference0 - written_base + 300 < 16384) fail("run did not cross the address wrap");
    ref_delay = 16320;
    reg_write(REF_DELAY, ref_delay);
    expect_reg(STATUS, 32'h02, 32'h02, "window filled for 16320");
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(300, 100.0);
    stop_run();
    expect_reg(FLAGS, 32'h50, 0, "flags after the window runs");

    // a slow writer lets the reader catch up
    ref_delay = case_ref_delay;
    reg_write(REF_DELAY, ref_delay);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(100, 100.0);
    tx_valid_period = 2;
    wait_us(30.0);
    tx_valid_period = 1;
    expect_reg(FLAGS, 32'h10, 32'h10, "reference error on underrun");
    reg_write(CTRL, ALL_ADAPT);
    wait_status(RUNNING, 0, 5.0, "stop after underrun");
    run_open = 0;
  endtask

  // Each run after the first is started by rst_tx_n and a refill, so that the start follows a known word
  // pointer edge. The probe read of START_INDEX is placed at a swept delay after that edge, and x[0] is found
  // from the capture, whose first words are 2 x[1] to 2 x[4] at a unit step and a zero fraction.
  task automatic test_start_index();
    logic [31:0] data;
    logic [31:0] words[4];
    int fill_words;
    int actual;
    int probe_index;
    int settled;
    int off_runs;
    string off_list;
    real pointer_edge;
    real probe_delay;
    real probe_time;
    longint found;
    bring_up("base", 20.0, 40.0);
    configure(case_ref_delay + 96, 65536, 0, GAINS_RESET);
    fill_words = int'(ref_delay) / 8 + 2;
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(100, 100.0);
    off_runs = 0;
    off_list = "";
    for (int sweep = 0; sweep < 24; sweep++) begin
      rst_tx_n = 0;
      repeat (8) @(posedge tx_clk);
      do @(posedge tx_clk); while (wrap(tx_sent, TX_MARKER_PERIOD) != 8);
      #(tx_period / 2.0);
      rst_tx_n = 1;
      close_run(2.0);
      prepare_run();
      reg_write(CAP_CTRL, 1);

      // the run starts at the pointer edge after the one that fills the window
      while (tx_words < fill_words - 1) @(negedge tx_clk);
      pointer_edge = tx_word_edge + 16.0 * tx_period;
      // the frame leaves on the next falling ring_clk edge
      probe_delay = PROBE_STEP * real'(sweep % 12);
      do @(negedge ring_clk); while ($realtime + ring_period < pointer_edge + probe_delay - PROBE_LEAD);
      probe_time = $realtime + ring_period;
      reg_read(START_INDEX, data);
      probe_index = -1;
      if (int'(data[31:16]) == wrap(runs_seen + 1, 65536)) probe_index = int'(data[15:0]);
      while (int'(data[31:16]) == runs_seen) begin
        reg_read(START_INDEX, data);
        if ($realtime > pointer_edge + 5000.0) fail("no run after the refill");
      end
      if (int'(data[31:16]) != wrap(runs_seen + 1, 65536)) fail("more than one run started");
      if (probe_index < 0) probe_index = int'(data[15:0]);
      runs_seen = int'(data[31:16]);
      wait_decisions(8, 10.0);
      reg_read(START_INDEX, data);
      settled = int'(data[15:0]);
      for (int a = 0; a < 4; a++) begin
        reg_write(CAP_ADDR, a);
        reg_read(CAP_DATA, words[a]);
      end

      // x[0] from the capture
      found = -1;
      for (int k = 0; k < pair_count && found < 0; k++) begin
        automatic bit match = 1;
        for (int a = 0; a < 4; a++) begin
          automatic logic [23:0] pair = pairs[wrap(k + 1 + a, pair_count)];
          if (sext(words[a] >> 16, 16) != 2 * sext(pair[23:12], 12) || sext(words[a], 16) != 2 * sext(pair[11:0], 12))
            match = 0;
        end
        if (match) found = k;
      end
      if (found < 0) fail("capture start not found in the lane stream");
      run_p0 = lane_i_sent - wrap(lane_i_sent - found, pair_count);
      actual = wrap(run_p0, marker_period);
      place_reference();
      run_open = 1;

      if (probe_index != actual || settled != actual) begin
        off_runs++;
        off_list = {off_list, $sformatf(" run %0d: %0d then %0d for %0d;", runs_seen, probe_index, settled, actual)};
      end
      $display("start run %0d: x[0] at index %0d, START_INDEX %0d read about %0.1f ns after the pointer edge, %0d later",
               runs_seen, actual, probe_index, probe_time + PROBE_LEAD - pointer_edge, settled);
      wait_decisions(40, 100.0);
    end
    stop_run();
    $display("start_index: %0d of 24 restarted runs read off", off_runs);
    if (off_runs > 0) fail($sformatf("START_INDEX differs from x[0] in %0d of 24 runs:%s", off_runs, off_list));
  endtask

  // Moves lane Q so that the later marker leaves its pins samples x T + phase after the earlier one, lane Q
  // being the later lane for a positive count. Both lanes must run at one period.
  task automatic set_lane_skew(int samples, real phase);
    real period = lane_i_period;
    real offset = real'(samples < 0 ? -samples : samples) * period + phase;
    real i_next;
    longint i_index;
    real q_next;
    real slip;
    longint pair;
    if (samples < 0) offset = -offset;

    // lane I sample k leaves at i_next + (k - i_index) T, and lane Q must carry pair k at that time plus the offset
    @(posedge lane_i_clk);
    i_next = $realtime + period / 2.0;
    i_index = lane_i_sent;
    @(posedge lane_q_clk);
    q_next = $realtime + period / 2.0;
    slip = (i_next + offset) - q_next;
    slip = slip - period * $floor(slip / period);
    if (slip > period - 0.0005) slip = 0.0;
    lane_q_slip = slip;
    repeat (2) @(posedge lane_q_clk);
    q_next = $realtime + lane_q_period / 2.0;
    pair = i_index + longint'($floor((q_next - offset - i_next) / period + 0.5));
    skew = int'(lane_q_sent - pair);
  endtask

  // marker time of lane Q less that of lane I, taken within one frame
  function automatic real marker_skew();
    real frame_time = real'(marker_period) * lane_i_period;
    real difference = lane_q_marker_time - lane_i_marker_time;
    return difference - frame_time * $floor(difference / frame_time + 0.5);
  endfunction

  // A skew of n samples and a phase below T - Tc is always counted as n, and one just over a whole number
  // of periods can count one more, depending on where the clk_core edges fall.
  task automatic test_deskew_phase();
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] data;
    int counts[4] = '{8, -8, 9, -9};
    real align_fractions[4] = '{0.05, 0.35, 0.65, 0.95};
    real refuse_fractions[5] = '{0.02, 0.25, 0.5, 0.75, 0.98};
    real phases[$];
    real offset;
    real band;
    int outcome;
    int misses;
    string miss_list;
    bring_up("alt", 20.0, 40.0);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    band = lane_i_period - core_period;
    misses = 0;
    miss_list = "";
    foreach (counts[c]) begin
      phases.delete();
      if (counts[c] == 8 || counts[c] == -8) begin
        foreach (align_fractions[f]) phases.push_back(align_fractions[f] * band);
        phases.push_back(band + 0.3 * core_period);
        phases.push_back(band + 0.8 * core_period);
      end else begin
        foreach (refuse_fractions[f]) phases.push_back(refuse_fractions[f] * lane_i_period);
      end
      foreach (phases[p]) begin
        set_lane_skew(counts[c], phases[p]);
        reg_write(FLAGS, 32'h7F);
        ctrl_bits = ALL_ADAPT;
        prepare_run();

        // enable well clear of the markers, and look once the next pair of them is past
        do @(posedge lane_i_clk); while (wrap(lane_i_sent, marker_period) != 100);
        reg_write(CTRL, ALL_ADAPT | ENABLE);
        do @(posedge lane_i_clk); while (wrap(lane_i_sent, marker_period) != 60);
        offset = real'(counts[c] < 0 ? -counts[c] : counts[c]) * lane_i_period + phases[p];
        if (counts[c] < 0) offset = -offset;
        if (marker_skew() > offset + 0.002 || marker_skew() < offset - 0.002)
          fail($sformatf("lane skew %0.3f ns, expected %0.3f", marker_skew(), offset));
        reg_read(STATUS, status);
        reg_read(FLAGS, flags);
        reg_read(START_INDEX, data);
        outcome = (status[ALIGNED] || int'(data[31:16]) != runs_seen) ? 1 : 0;
        $display("skew %0d samples and %0.2f ns: %s, FLAGS %h", counts[c], phases[p],
                 outcome ? "aligned" : "refused", flags[6:0]);
        if (outcome) begin
          open_run(1.0);
          wait_decisions(100, 100.0);
          stop_run();
        end else begin
          reg_write(CTRL, ALL_ADAPT);
          wait_us(0.5);
        end

        // the first four phases of a count of 8 lie below T - Tc
        if (!outcome && !flags[SKEW_ERR]) begin
          misses++;
          miss_list = {miss_list, $sformatf(" %0d at %0.2f ns neither aligned nor refused;", counts[c], phases[p])};
        end else if (counts[c] == 8 || counts[c] == -8) begin
          if (p < $size(align_fractions) && (!outcome || flags[SKEW_ERR])) begin
            misses++;
            miss_list = {miss_list, $sformatf(" %0d at %0.2f ns refused;", counts[c], phases[p])};
          end
        end else if (outcome || !flags[SKEW_ERR]) begin
          misses++;
          miss_list = {miss_list, $sformatf(" %0d at %0.2f ns aligned;", counts[c], phases[p])};
        end
      end
    end
    $display("deskew_phase: %0d skews outside the rule", misses);
    if (misses > 0) fail($sformatf("%0d skews outside the rule:%s", misses, miss_list));
  endtask

  // An echo 12% beyond the replica's range holds taps 2 and 3 at their limit from about symbol 400 on.
  // The capture is compared with the model before the decisions, since a tap one step off its limit
  // moves the residual in many samples and the decisions in only a few.
  task automatic test_saturation();
    bring_up("limit", 20.0, 40.0);
    configure(case_ref_delay, 65536, 0, 32'h1C222);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(500, 100.0);
    reg_write(CAP_CTRL, 1);
    wait_us(25.0);
    expect_reg(CAP_CTRL, 32'h06, 32'h04, "capture done");
    reg_write(CTRL, ctrl_bits);
    close_run(5.0, 256);
  endtask

  // The far end's symbol phase follows a triangle over the case, and each run covers the whole of it. The
  // second run starts one pair later in the stream, so that x[0] falls in the other half of a far-end
  // symbol. Besides the model comparison, the decided points must be the far end's symbols once the
  // replica has settled.
  logic [3:0] far_symbols[SYMBOL_MAX];

  task automatic test_wander();
    string case_name = "wander";
    int settle = 768;
    int decisions = SYMBOL_MAX + 800;
    int parity[2];
    longint first;
    int best_offset;
    int best_hits;
    int errors;
    int total;
    void'($value$plusargs("case=%s", case_name));
    bring_up(case_name, 20.0, 40.0);
    $readmemh({"tests/cases/", case_name, "_far.hex"}, far_symbols);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    total = 0;
    for (int pass = 0; pass < 2; pass++) begin
      // both lanes skip a pair between two of their edges
      if (pass == 1) begin
        @(posedge lane_i_clk);
        #0.001;
        lane_i_sent++;
        lane_q_sent++;
      end
      start_compared_run(ALL_ADAPT, 40.0);
      wait_decisions(decisions, 400.0);
      stop_run();
      parity[pass] = int'(run_p0 % 2);

      // y_0(n) is 2 x[2n + 1] at a unit step, so decision n sees far-end symbol (p0 + 1) / 2 + n at the centre tap
      first = (run_p0 + 1) / 2;
      best_offset = 0;
      best_hits = -1;
      for (int offset = -3; offset <= 3; offset++) begin
        int hits = 0;
        for (int n = settle; n < settle + 200; n++)
          if (model.decisions[n].index == int'(far_symbols[wrap(first + n + offset, SYMBOL_MAX)])) hits++;
        if (hits > best_hits) begin
          best_hits = hits;
          best_offset = offset;
        end
      end
      errors = 0;
      for (int n = settle; n < decisions; n++)
        if (model.decisions[n].index != int'(far_symbols[wrap(first + n + best_offset, SYMBOL_MAX)])) errors++;
      $display("wander run %0d: x[0] at pair %0d, %0d symbol errors in decisions %0d to %0d, symbol offset %0d",
               runs_seen, run_p0, errors, settle, decisions - 1, best_offset);
      total += errors;
    end
    if (parity[0] == parity[1]) fail("x[0] fell in the same half of a far-end symbol in both runs");
    $display("wander: %0d wrong far-end symbols", total);
    if (total > 0) fail($sformatf("%0d far-end symbols decided wrongly", total));
  endtask

  task automatic test_ring_capture();
    logic [31:0] data;
    logic [31:0] drop_base;
    logic [31:0] drops;
    int probe_addr[10];
    logic [31:0] probe_data[10];
    logic [7:0] frame[$];
    logic [31:0] masks[21] = '{0, 32'h1F, 0, 0, 32'h3FFF, 0, 0, 0, 32'h3FFFF, 32'h3FF, 32'hFFFFF, 0,
                               32'h0FFF0FFF, 32'h0FFF0FFF, 32'h0FFF0FFF, 32'h0FFF0FFF, 0, 32'h3FF, 0, 0, 0};
    logic [31:0] resets[21] = '{32'h50434331, 0, 0, 0, 64, 0, 0, 0, 65536, 0, GAINS_RESET, 0, 0, 0, 0, 0, 0, 0, 0,
                                0, 0};
    bring_up("base", 20.0, 40.0);

    // reset values, write and read back, read-only fields
    for (int a = 0; a < 21; a++) expect_reg(8'(a), (a == 2) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF, resets[a], "reset value");
    expect_reg(8'h15, 32'hFFFF_FFFF, 0, "unlisted");
    expect_reg(8'hFF, 32'hFFFF_FFFF, 0, "unlisted");
    for (int pass = 0; pass < 2; pass++)
      for (int a = 0; a < 21; a++) begin
        automatic logic [31:0] value = (pass == 0) ? $urandom() : ~resets[a];
        if (a == 1) value = value & ~32'h101;
        if (a == 3 || a == 16 || a == 18) continue;
        reg_write(8'(a), value);
        expect_reg(8'(a), (a == 2) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF, (masks[a] != 0) ? value & masks[a] : resets[a],
                   "read back");
        if (masks[a] != 0) reg_write(8'(a), resets[a]);
      end
    reg_write(CTRL, 0);

    // other nodes pass, short frames are dropped
    responses.delete();
    frame = {8'h15, 8'h01, 8'h12, 8'h34, 8'h56, 8'h78};
    send_frame(frame);
    repeat (4) @(posedge ring_clk);
    if (responses.size() != 1 || responses[0] != {8'd6, 8'h00, 48'h1501_1234_5678}) fail("frame for another node");
    responses.delete();
    frame = {8'hAA, REF_DELAY, 8'h00};
    send_frame(frame);
    repeat (30) @(posedge ring_clk);
    if (responses.size() != 0) fail("short frame answered");
    expect_reg(REF_DELAY, 32'hFFFF_FFFF, 64, "short frame wrote");

    // range error and RW1C
    configure(15, 65536, 0, GAINS_RESET);
    reg_write(CTRL, ENABLE);
    wait_us(25.0);
    expect_reg(FLAGS, 32'h40, 32'h40, "range flag");
    reg_write(CTRL, 0);
    reg_write(FLAGS, 32'h3F);
    expect_reg(FLAGS, 32'h40, 32'h40, "flag cleared by another bit");

    // the range flag sets again while the delay stays out of range
    reg_write(FLAGS, 32'h40);
    expect_reg(FLAGS, 32'h40, 32'h40, "range flag while out of range");
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    reg_write(FLAGS, 32'h40);
    expect_reg(FLAGS, 32'h7F, 0, "flags cleared");

    // capture in a run, with dec_ready held low until the buffer overflows
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(200, 100.0);
    reg_write(CAP_CTRL, 1);
    reg_read(DEC_DROP, drop_base);
    do @(posedge clk_core); while (dec_valid);
    run_drop_at = received.size() - run_received0 + 8;
    dec_hold = 1;
    wait_us(3.0);
    dec_hold = 0;
    reg_read(DEC_DROP, drops);
    run_drop_count = int'(drops - drop_base);
    if (run_drop_count < 40) fail($sformatf("only %0d decisions dropped", run_drop_count));
    expect_reg(FLAGS, 32'h20, 32'h20, "decision overflow");
    reg_write(FLAGS, 32'h20);
    wait_us(25.0);
    expect_reg(CAP_CTRL, 32'h06, 32'h04, "capture done");
    stop_run();
    check_capture(1024);

    // read-back while the next capture writes, at addresses behind and ahead of the writer
    start_compared_run(ALL_ADAPT, 40.0);
    reg_write(CAP_CTRL, 1);
    wait_us(2.0);
    foreach (probe_addr[j]) begin
      probe_addr[j] = (300 + 397 * j) % 1024;
      reg_write(CAP_ADDR, probe_addr[j]);
      reg_read(CAP_DATA, probe_data[j]);
      if (j == 0) expect_reg(CAP_CTRL, 32'h06, 32'h02, "capture busy");
    end
    wait_us(25.0);
    expect_reg(CAP_CTRL, 32'h06, 32'h04, "second capture done");
    stop_run();
    foreach (probe_addr[j]) begin
      reg_write(CAP_ADDR, probe_addr[j]);
      reg_read(CAP_DATA, data);
      if (probe_data[j] != data && cx(sext(probe_data[j] >> 16, 16), sext(probe_data[j], 16)) != captured[probe_addr[j]])
        fail($sformatf("read-back of %0d during capture %h, neither %h nor the previous capture", probe_addr[j],
                       probe_data[j], data));
    end

    // slow lanes, and an echo beyond the replica's range that drives a tap into saturation
    load_case("sat");
    lane_i_period = 40.0;
    lane_q_period = 40.0;
    tx_period = 80.0;
    wait_us(20.0);
    configure(case_ref_delay, 65536, 0, 32'h1C222);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(600, 100.0);
    reg_write(CAP_CTRL, 1);
    wait_us(45.0);
    expect_reg(CAP_CTRL, 32'h06, 32'h04, "capture at 40 ns lanes done");
    stop_run();
    check_capture(256);

    // the step beyond both ends of its clamp
    configure(400, 40000, $urandom_range(0, 1023), GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(200, 100.0);
    stop_run();
    configure(400, 32'h20000, $urandom_range(0, 1023), GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(200, 100.0);
    stop_run();

    // a full-scale channel estimate leaves the cleaned residual large, and unrounded steps on
    // outer-ring points drive the replica taps to their limits. With the equalizer held at unit
    // gain the residual then reaches the loop at full scale.
    load_case("base");
    wait_us(20.0);
    configure(case_ref_delay, 65536, 0, 32'h1C200);
    chan_est = '{32'h07FF0801, 32'h080007FF, 32'h07FF07FF, 32'h08000800};
    for (int j = 0; j < 4; j++) reg_write(CHAN_EST0 + 8'(j), chan_est[j]);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(300, 100.0);
    stop_run();
    start_compared_run(ADAPT_EN | LOOP_EN, 40.0);
    wait_decisions(300, 100.0);
    stop_run();
  endtask

  // reads back the first words of the last capture and finds them in the model residual
  task automatic check_capture(int words);
    logic [31:0] data;
    int offset;
    int mismatches;
    for (int a = 0; a < words; a++) begin
      reg_write(CAP_ADDR, a);
      reg_read(CAP_DATA, data);
      captured[a] = cx(sext(data >> 16, 16), sext(data, 16));
    end
    offset = -1;
    for (int k = 0; k + words <= model.residual.size(); k++) begin
      if (model.residual[k] == captured[0] && model.residual[k+1] == captured[1] &&
          model.residual[k+2] == captured[2] && model.residual[k+3] == captured[3]) begin
        offset = k;
        break;
      end
    end
    if (offset < 0) fail("capture start not found in the model residual");
    mismatches = 0;
    for (int a = 0; a < words; a++) begin
      if (model.residual[offset+a] != captured[a]) begin
        if (mismatches < 8)
          $display("capture word %0d: %0d %0d, model %0d %0d", a, captured[a].re, captured[a].im,
                   model.residual[offset+a].re, model.residual[offset+a].im);
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("%0d of %0d capture words differ from the model residual", mismatches, words));
    else $display("capture of %0d words matches the model residual from sample %0d", words, offset);
  endtask

  task automatic reset_pulse(ref logic signal, input real hold_ns);
    signal = 0;
    #(hold_ns);
    signal = 1;
  endtask

  task automatic test_resets_lane();
    logic [31:0] data;
    bring_up("alt", 20.0, 40.0);
    configure(case_ref_delay, 65536 + $urandom_range(0, 60), $urandom_range(0, 1023),
              {12'h0, 4'h1, 4'($urandom_range(10, 13)), 4'($urandom_range(1, 4)), 4'($urandom_range(1, 4)),
               4'($urandom_range(3, 6))});
    start_compared_run(ALL_ADAPT, 40.0);
    for (int sweep = 0; sweep < 6; sweep++) begin
      wait_decisions(150 + $urandom_range(0, 100), 100.0);
      do @(posedge lane_i_clk); while (wrap(lane_i_sent, marker_period) != 40);
      #(lane_i_period * real'(sweep) / 6.0);
      if (sweep % 2 == 0) reset_pulse(rst_lane_i_n, 8.0 * lane_i_period);
      else reset_pulse(rst_lane_q_n, 8.0 * lane_q_period);
      @(posedge ring_clk);
      close_run(5.0);
      expect_reg(STATUS, 32'h05, 0, "after lane reset");
      prepare_run();
      open_run(1.5 * real'(marker_period) * lane_i_period / 1000.0);
    end
    wait_decisions(200, 100.0);
    stop_run();
  endtask

  task automatic test_resets_tx();
    logic [31:0] data;
    bring_up("base", 20.0, 40.0);

    // a long delay keeps the refill longer than the reads that close a run
    configure(case_ref_delay + 320, 65536, $urandom_range(0, 1023), GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    for (int sweep = 0; sweep < 5; sweep++) begin
      wait_decisions(150 + $urandom_range(0, 100), 100.0);
      do @(posedge tx_clk); while (wrap(tx_sent, TX_MARKER_PERIOD) != 2);
      #(tx_period * real'(sweep) / 5.0);
      reset_pulse(rst_tx_n, 8.0 * tx_period);
      @(posedge ring_clk);
      reg_read(STATUS, data);
      if (data[REF_FILLED] || data[RUNNING]) fail($sformatf("status %h after rst_tx_n", data));
      close_run(2.0);
      prepare_run();
      wait_status(REF_FILLED, 1, 20.0, "refill");
      if (written.size() - written_base < ref_delay / 8 * 8 + 16) fail("window filled early");
      open_run(5.0);
    end
    wait_decisions(200, 100.0);
    stop_run();
  endtask

  task automatic test_resets_core();
    logic [31:0] data;
    logic [31:0] echo;
    int status;
    int frame_byte;
    bring_up("base", 20.0, 40.0);
    for (int sweep = 0; sweep < 7; sweep++) begin
      configure(case_ref_delay, 65536, $urandom_range(0, 1023), GAINS_RESET);
      reg_write(CHAN_EST0 + 2, $urandom() & 32'h0FFF0FFF);
      reg_read(CHAN_EST0 + 2, chan_est[2]);
      start_compared_run(ALL_ADAPT, 40.0);
      wait_decisions(200, 100.0);

      // the reset lands on a chosen byte of a read, or of a write near the end of its frame
      frame_byte = (sweep < 4) ? sweep * 3 : sweep;
      fork
        if (sweep < 4) ring_access(0, ID, 0, data, status);
        else ring_access(1, REF_DELAY, 200, data, status);
        begin
          repeat (frame_byte) @(posedge ring_clk);
          #(ring_period * 0.3);
          reset_pulse(rst_core_n, 8.0 * ring_period);
        end
      join
      if (status == 2) fail("no response to the access cut by rst_core_n");
      if (sweep < 4 && status == 0 && data != 32'h50434331) fail("access in core reset answered with bad data");
      if (sweep >= 4 && data != 200) fail($sformatf("write cut by rst_core_n answered with data %h", data));
      @(posedge ring_clk);
      ring_access(0, ID, 0, data, status);
      if (status == 2 || (status == 0 && data != 32'h50434331)) fail("first access after rst_core_n");
      run_open = 0;
      model = new();
      expect_reg(CTRL, 32'hFFFF_FFFF, 0, "CTRL after core reset");
      expect_reg(REF_DELAY, 32'hFFFF_FFFF, 64, "REF_DELAY after core reset");
      expect_reg(GAINS, 32'hFFFF_FFFF, GAINS_RESET, "GAINS after core reset");
      expect_reg(CHAN_EST0 + 2, 32'hFFFF_FFFF, 0, "CHAN_EST after core reset");
      expect_reg(DEC_COUNT, 32'hFFFF_FFFF, 0, "DEC_COUNT after core reset");
      expect_reg(START_INDEX, 32'hFFFF_0000, 0, "run count after core reset");
      expect_reg(FLAGS, 32'h7F, 0, "FLAGS after core reset");
      run_received0 = received.size();
    end

    // a minimum-length core reset just after a writer's pointer wraps. A read side left out of
    // the reset would still be popping stale words at release, and show an overflow.
    lane_i_period = 50.0;
    lane_q_period = 50.0;
    for (int sweep = 0; sweep < 6; sweep++) begin
      if (sweep < 3) do begin
        @(posedge lane_q_clk);
        #1;
      end while (wrap(lane_q_age - 2, 64) != sweep);
      else do begin
        @(posedge lane_i_clk);
        #1;
      end while (wrap(lane_i_age - 2, 64) != sweep - 3);
      reset_pulse(rst_core_n, 8.0 * ring_period);
      repeat (4) @(posedge ring_clk);
      expect_reg(FLAGS, 32'h7F, 0, $sformatf("FLAGS after a core reset at lane %s write %0d",
                                             (sweep < 3) ? "Q" : "I", sweep % 3));
      wait_us(2.0);
      expect_reg(FLAGS, 32'h7F, 0, "FLAGS while idle after a core reset");
    end
    lane_i_period = 20.0;
    lane_q_period = 20.0;
    model = new();
    run_received0 = received.size();

    // accesses during the reset are refused
    fork
      reset_pulse(rst_core_n, 40.0 * ring_period);
      begin
        repeat (3) @(posedge ring_clk);
        ring_access(1, REF_DELAY, 100, echo, status);
        if (status != 1) fail($sformatf("write in core reset status %0d", status));
      end
    join
    expect_reg(REF_DELAY, 32'hFFFF_FFFF, 64, "refused write");
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(400, 100.0);
    stop_run();
  endtask

  task automatic test_resets_ring();
    logic [31:0] data;
    logic [31:0] shadow[4];
    logic [31:0] value;
    int status;
    int frame_byte;
    bring_up("base", 20.0, 40.0);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    for (int j = 0; j < 4; j++) shadow[j] = chan_est[j];
    for (int sweep = 0; sweep < 14; sweep++) begin
      // an odd or an even number of accesses before the cut
      if (sweep % 2 == 1) expect_reg(ID, 32'hFFFF_FFFF, 32'h50434331, "ring");
      value = $urandom() & 32'h0FFF0FFF;
      frame_byte = sweep;
      fork
        ring_access(1, CHAN_EST0 + 8'(sweep % 4), value, data, status);
        begin
          repeat (frame_byte) @(posedge ring_clk);
          #(ring_period * 0.6);
          reset_pulse(rst_ring_n, 8.0 * ring_period);
        end
      join
      // the node is still in reset for two cycles, so the first frame may pass as a fragment
      ring_access(0, CHAN_EST0 + 8'(sweep % 4), 0, data, status);
      if (status == 2) ring_access(0, CHAN_EST0 + 8'(sweep % 4), 0, data, status);
      if (status != 0) fail($sformatf("access after rst_ring_n status %0d", status));
      if (data != value && data != shadow[sweep%4])
        fail($sformatf("cut write left %h, neither %h nor %h", data, value, shadow[sweep%4]));
      shadow[sweep%4] = data;
      for (int j = 0; j < 4; j++) expect_reg(CHAN_EST0 + 8'(j), 32'hFFFF_FFFF, shadow[j], "after ring reset");
      expect_reg(REF_DELAY, 32'hFFFF_FFFF, ref_delay, "after ring reset");
      expect_reg(STEP, 32'hFFFF_FFFF, step, "after ring reset");
    end
    chan_est = shadow;

    // a replayed write would clear the overflow flag again
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(100, 100.0);
    reg_write(FLAGS, 32'h20);
    reg_read(DEC_DROP, data);
    do @(posedge clk_core); while (dec_valid);
    run_drop_at = received.size() - run_received0 + 8;
    dec_hold = 1;
    wait_us(2.0);
    dec_hold = 0;
    reg_read(DEC_DROP, value);
    run_drop_count = int'(value - data);
    reset_pulse(rst_ring_n, 8.0 * ring_period);
    repeat (3) @(posedge ring_clk);
    expect_reg(FLAGS, 32'h20, 32'h20, "replayed flag clear");
    wait_decisions(300, 100.0);
    stop_run();
  endtask

  task automatic test_resets_all();
    bring_up("alt", 20.0, 40.0);
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(300, 100.0);
    reset_all(8.0 * ring_period);
    run_open = 0;
    model = new();
    run_received0 = received.size();
    expect_reg(CTRL, 32'hFFFF_FFFF, 0, "CTRL after all resets");
    expect_reg(STATUS, 32'h0F, 0, "STATUS after all resets");
    configure(case_ref_delay, 65536, 0, GAINS_RESET);
    start_compared_run(ALL_ADAPT, 40.0);
    wait_decisions(300, 100.0);
    stop_run();
  endtask

  function automatic real test_watchdog(string name);
    case (name)
      "refwin": return 800.0;
      "start_index": return 800.0;
      "deskew_phase": return 2000.0;
      "ring_capture": return 4000.0;
      default: return 600.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "nominal": test_nominal();
      "drift": test_drift();
      "idle": test_idle();
      "resets_lane": test_resets_lane();
      "resets_tx": test_resets_tx();
      "resets_core": test_resets_core();
      "resets_ring": test_resets_ring();
      "resets_all": test_resets_all();
      "deskew": test_deskew();
      "refwin": test_refwin();
      "ring_capture": test_ring_capture();
      "start_index": test_start_index();
      "deskew_phase": test_deskew_phase();
      "saturation": test_saturation();
      "wander": test_wander();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // +test takes one name or several joined by commas, which run in turn from their own bring-up
  string test_list[$];

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    void'($urandom(seed));
    trace_ring = $test$plusargs("trace_ring");
    first = 0;
    for (int c = 0; c <= test_name.len(); c++) begin
      if (c == test_name.len() || test_name[c] == ",") begin
        test_list.push_back(test_name.substr(first, c - 1));
        first = c + 1;
      end
    end
    watchdog_us = 0.0;
    foreach (test_list[t]) watchdog_us += test_watchdog(test_list[t]);
    foreach (test_list[t]) run_test(test_list[t]);
    $display("%s: %0d runs compared with the model, %0.1f us simulated", test_name, runs_compared,
             $realtime / 1000.0);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail("watchdog");
  end

endmodule
