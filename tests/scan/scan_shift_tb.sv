`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 18;
  localparam int WINDOW = 64;
  localparam real PERIOD = 40.0;

  logic test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) test_clock = ~test_clock;

  // every clock port on the test clock, resets released, functional inputs low
  bluestem_pcc dut (
    .clk_core(test_clock),
    .lane_i_clk(test_clock),
    .lane_q_clk(test_clock),
    .tx_clk(test_clock),
    .ring_clk(test_clock),
    .rst_core_n(1'b1),
    .rst_lane_i_n(1'b1),
    .rst_lane_q_n(1'b1),
    .rst_tx_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(1'b1),
    .lane_i_data('0),
    .lane_q_data('0),
    .tx_symbol('0),
    .ring_in_data('0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_soft_i(),
    .dec_soft_q(),
    .ring_out_data(),
    .lane_i_marker(1'b0),
    .lane_q_marker(1'b0),
    .tx_marker(1'b0),
    .tx_valid(1'b0),
    .dec_ready(1'b0),
    .ring_in_frame(1'b0)
  );

  int length [CHAINS];
  int flops;
  int longest;

  // chain lengths from the chain listing, one line per flop
  task automatic read_listing(input string path);
    int file;
    int chain;
    int position;
    int fields;
    string name;
    string domain;
    string line;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot read %s", path);
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "%d %d %s %s", chain, position, name, domain);
      if (fields != 4 || chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $fatal(1, "scan shift: line out of place in %s: %s", path, line);
      end
      length[chain]++;
      flops++;
    end
    $fclose(file);
  endtask

  // Stimulus and response are kept as one packed word per edge. At 18 chains Verilator 5.046 turned
  // push_back on an element of an array of queues into pushes onto one shared queue, which gave every
  // chain the same data and hid crossed chains. The pairwise check of the stimulus catches a repeat.
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];

  // the number of edges after which the data does come out, if any, for a chain that fails
  task automatic report_delay(int chain, int cycles);
    bit same;
    for (int edges = 1; edges + WINDOW <= cycles; edges++) begin
      same = 1;
      for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== sent[cycle-edges+1][chain]) same = 0;
      end
      if (same) begin
        $display("scan shift: chain %0d delivers its data after %0d edges, not %0d", chain, edges, length[chain]);
        return;
      end
    end
    $display("scan shift: chain %0d delivers no delayed copy of its data", chain);
  endtask

  initial begin
    string path;
    int cycles;
    int failed;
    int compared [CHAINS];
    int mismatches [CHAINS];
    int rises [CHAINS];
    int falls [CHAINS];
    int offset;
    logic [14:0] state;
    bit same;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=LISTING");
    read_listing(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "scan shift: chain %0d is not in the listing", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + WINDOW;

    // Chains take consecutive stretches of one maximal-length sequence (x^15 + x^14 + 1). Each 15-bit
    // window occurs once in its period, so no chain's data equals another's at any delay of the run.
    // Seeds of their own would not ensure that, because any two seeds give shifted copies of one sequence.
    if (CHAINS * cycles > 32767) $fatal(1, "scan shift: %0d chains of %0d cycles overrun the sequence", CHAINS, cycles);
    sent = new[cycles];
    received = new[cycles];
    state = 15'd1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[cycle][chain] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end
    for (int first = 0; first < CHAINS; first++) begin
      for (int second = first + 1; second < CHAINS; second++) begin
        same = 1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
          if (sent[cycle][first] != sent[cycle][second]) same = 0;
        end
        if (same) $fatal(1, "scan shift: chains %0d and %0d are given the same data", first, second);
      end
    end

    scan_in = sent[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge test_clock);
      @(negedge test_clock);
      received[cycle] = scan_out;
      if (cycle + 1 < cycles) scan_in = sent[cycle+1];
    end

    // after rising edge k the last flop of a chain of n holds bit k - n + 1. Every bit that came out
    // passed every flop of its chain, so a rise and a fall among them took both transitions through each flop.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        offset = cycle - length[chain] + 1;
        compared[chain]++;
        if (received[cycle][chain] !== sent[offset][chain]) begin
          if (mismatches[chain] < 4) begin
            $display("scan shift: chain %0d, bit %0d came out as %b, %b was shifted in", chain, offset,
                     received[cycle][chain], sent[offset][chain]);
          end
          mismatches[chain]++;
        end
        if (offset > 0 && sent[offset][chain] && !sent[offset-1][chain]) rises[chain]++;
        if (offset > 0 && !sent[offset][chain] && sent[offset-1][chain]) falls[chain]++;
      end
      $display("scan shift: chain %2d, %4d flops, %3d bits compared, %0d rises, %0d falls, %0d mismatches",
               chain, length[chain], compared[chain], rises[chain], falls[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < WINDOW || rises[chain] == 0 || falls[chain] == 0) failed++;
      if (mismatches[chain] != 0) report_delay(chain, cycles);
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
    $display("scan shift: pass, %0d chains, %0d flops, %0d cycles at %.0f ns", CHAINS, flops, cycles, PERIOD);
    $finish;
  end

endmodule
