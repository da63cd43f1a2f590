`timescale 1ns / 1ps

// four-state simulation of the block from its ports. outputs are sampled on their own clock
// from the first reset release on; an X or Z on a control output counts as a miss.
module fourstate_tb;

  localparam logic [7:0] NODE = 8'h2A;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] FLAGS = 8'h03;
  localparam logic [7:0] DEC_COUNT = 8'h13;
  localparam logic [31:0] ENABLE = 32'h01;
  localparam logic [31:0] ALL_ADAPT = 32'h0E;
  localparam logic [31:0] LOCK_ENABLE = 32'h20;

  logic clk_core = 0;
  logic lane_i_clk = 0;
  logic lane_q_clk = 0;
  logic tx_clk = 0;
  logic ring_clk = 0;
  logic core_pulse_n = 1;
  logic lane_i_pulse_n = 1;
  logic lane_q_pulse_n = 1;
  logic tx_pulse_n = 1;
  logic power_on_n;
  logic rst_core_n;
  logic rst_lane_i_n;
  logic rst_lane_q_n;
  logic rst_tx_n;
  logic rst_ring_n;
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

  fourstate_power_on power_on (.rst_n(power_on_n));

  assign rst_core_n = power_on_n && core_pulse_n;
  assign rst_lane_i_n = power_on_n && lane_i_pulse_n;
  assign rst_lane_q_n = power_on_n && lane_q_pulse_n;
  assign rst_tx_n = power_on_n && tx_pulse_n;
  assign rst_ring_n = power_on_n;

  bluestem_pcc dut (.*);

  // clocks at their nominal periods, started apart
  initial begin
    #1.3;
    forever #4.255 clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #10.0 lane_i_clk = ~lane_i_clk;
  end

  initial begin
    #7.7;
    forever #10.0 lane_q_clk = ~lane_q_clk;
  end

  initial begin
    #11.9;
    forever #20.0 tx_clk = ~tx_clk;
  end

  initial begin
    #5.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // lanes carry the same pair index, with a marker every 64 pairs
  int lane_i_count = 0;
  int lane_q_count = 0;
  int tx_count = 0;

  always @(negedge lane_i_clk) begin
    lane_i_data <= 12'($urandom_range(0, 4095));
    lane_i_marker <= (lane_i_count % 64) == 0;
    lane_i_count <= lane_i_count + 1;
  end

  always @(negedge lane_q_clk) begin
    lane_q_data <= 12'($urandom_range(0, 4095));
    lane_q_marker <= (lane_q_count % 64) == 0;
    lane_q_count <= lane_q_count + 1;
  end

  always @(negedge tx_clk) begin
    tx_symbol <= 4'($urandom_range(0, 15));
    tx_marker <= (tx_count % 64) == 0;
    tx_valid <= 1'b1;
    tx_count <= tx_count + 1;
  end

  // output checks
  bit checking = 0;
  int misses = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int decisions = 0;

  function automatic void miss(string name, logic [15:0] value);
    if (misses < 20) $display("FOURSTATE %s is %b at %0t", name, value, $time);
    misses++;
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(dec_valid)) miss("dec_valid", 16'(dec_valid));
      if ($isunknown(scan_out)) miss("scan_out", scan_out);
      if (dec_valid === 1'b1) begin
        decisions++;
        if ($isunknown(dec_soft_i)) miss("dec_soft_i", 16'(dec_soft_i));
        if ($isunknown(dec_soft_q)) miss("dec_soft_q", 16'(dec_soft_q));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_frame)) miss("ring_out_frame", 16'(ring_out_frame));
      if ($isunknown(ring_out_data)) miss("ring_out_data", 16'(ring_out_data));
    end
  end

  // ring master, one access at a time
  logic [7:0] response[$];

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) response.push_back(ring_out_data);
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [47:0] request;
    request = {write, NODE[6:0], address, data};
    response.delete();
    repeat (6) begin
      @(negedge ring_clk);
      ring_in_frame = 1;
      ring_in_data = request[47:40];
      request = request << 8;
    end
    @(negedge ring_clk);
    ring_in_frame = 0;
    ring_in_data = 0;
    repeat (60) begin
      @(negedge ring_clk);
      if (response.size() == 7 && ring_out_frame !== 1'b1) break;
    end
    if (response.size() != 7) begin
      $display("FOURSTATE no response to the access of %h", address);
      misses++;
      read_data = 'x;
    end else begin
      read_data = {response[2], response[3], response[4], response[5]};
      if (response[6] !== 8'h00) begin
        $display("FOURSTATE access of %h answered with status %h", address, response[6]);
        misses++;
      end
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] echo;
    ring_access(1, address, data, echo);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(0, address, 0, data);
    if ($isunknown(data)) begin
      $display("FOURSTATE register %h reads %h", address, data);
      misses++;
    end
  endtask

  task automatic wait_gate(input bit level, input real timeout_us);
    logic [31:0] status;
    real limit = $realtime + timeout_us * 1000.0;
    do reg_read(STATUS, status); while (status[3] !== level && $realtime < limit);
    if (status[3] !== level) begin
      $display("FOURSTATE root gate not %0d within %0.1f us", level, timeout_us);
      misses++;
    end
  endtask

  int start_decisions;
  logic [31:0] data;

  initial begin
    // power-on reset, then every output is sampled
    wait (power_on_n === 1'b1);
    #400;
    checking = 1;
    $display("FOURSTATE checking from %0t", $time);

    // a run, so that the gated registers have been clocked with data
    reg_write(CTRL, ALL_ADAPT | ENABLE);
    #12000;
    reg_read(DEC_COUNT, data);
    $display("FOURSTATE %0d decisions in the first run", data);

    // idle through the ring, then each reset while idle
    reg_write(CTRL, ALL_ADAPT);
    wait_gate(0, 5.0);
    core_pulse_n = 0;
    #400;
    core_pulse_n = 1;
    #400;
    reg_read(CTRL, data);
    if (data !== 32'h0) begin
      $display("FOURSTATE CTRL reads %h after the core reset", data);
      misses++;
    end
    wait_gate(0, 5.0);
    lane_i_pulse_n = 0;
    #160;
    lane_i_pulse_n = 1;
    #400;
    lane_q_pulse_n = 0;
    #160;
    lane_q_pulse_n = 1;
    #400;
    tx_pulse_n = 0;
    #320;
    tx_pulse_n = 1;
    #2000;
    reg_read(FLAGS, data);
    reg_read(STATUS, data);

    // The canceller runs again after the resets with CTRL bit 5 set, which in release 1.1 (cfg_lock_en)
    // gates the remodulation with the far-end lock. Release 1.0 ignores the bit.
    start_decisions = decisions;
    reg_write(CTRL, ALL_ADAPT | LOCK_ENABLE | ENABLE);
    #12000;
    reg_write(CTRL, ALL_ADAPT);
    wait_gate(0, 5.0);
    reg_read(FLAGS, data);
    #2000;

    $display("FIGURE fourstate_core_samples %0d", core_samples);
    $display("FIGURE fourstate_ring_samples %0d", ring_samples);
    $display("FIGURE fourstate_decision_samples %0d", decisions);
    $display("FIGURE fourstate_decision_samples_after_resets %0d", decisions - start_decisions);
    $display("FIGURE fourstate_unknown_outputs %0d", misses);
    if (decisions == start_decisions || start_decisions == 0) begin
      $display("FOURSTATE dec_soft_i and dec_soft_q were not observed in both runs");
      misses++;
    end
    $display("fourstate: %s", misses == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FOURSTATE watchdog");
    $display("fourstate: FAIL");
    $finish;
  end

endmodule
