module pcc_replica
  import pcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic               slot_start,
  input  logic               slot_busy,
  input  logic [1:0]         slot_cycle,
  input  logic [3:0]         ref_symbol,
  input  logic               cfg_adapt_en,
  input  logic [3:0]         cfg_mu_replica,
  input  logic               dec_load,
  input  logic               eps_valid,
  input  logic               eps_sample,
  input  logic signed [15:0] eps_re,
  input  logic signed [15:0] eps_im,
  output logic signed [19:0] replica_value
);

  localparam int PAIRS = REPLICA_PAIRS;
  localparam int LINE_LENGTH = PAIRS + 6;
  localparam int SUM_WIDTH = 22 + $clog2(PAIRS);
  localparam int COUNT_1 = (PAIRS + 1) / 2;
  localparam int COUNT_2 = (COUNT_1 + 1) / 2;
  localparam int COUNT_3 = (COUNT_2 + 1) / 2;

  // local clear and slot cycles 1 to 3
  logic clear;
  logic [2:0] phase;

  (* keep *)
  always_ff @(posedge clk) begin
    clear <= !rst_n || run_start;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= '0;
    end else begin
      phase <= {phase[1:0], slot_start};
    end
  end

  wire slot_commit = phase[2];

  // reference symbol line
  logic [3:0] current_index;
  logic current_valid;
  logic [LINE_LENGTH-1:0][3:0] line_index;
  logic [LINE_LENGTH-1:0] line_valid;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      current_index <= ref_symbol;
    end
    if (slot_commit) begin
      line_index <= {line_index[LINE_LENGTH-2:0], current_index};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
      line_valid <= '0;
    end else begin
      if (slot_start) begin
        current_valid <= 1'b1;
      end
      if (slot_commit) begin
        line_valid <= {line_valid[LINE_LENGTH-2:0], current_valid};
      end
    end
  end

  // committed copy source
  // a decision's taps are written at the end of cycle 7. when no slot has ended since the
  // decision loaded, the next slot end must leave that write out of its commit.
  logic [2:0] since_slot_end;
  logic write_quiet;

  always_ff @(posedge clk) begin
    if (clear) begin
      since_slot_end <= '0;
    end else if (slot_commit) begin
      since_slot_end <= '0;
    end else if (since_slot_end != 3'd7) begin
      since_slot_end <= since_slot_end + 3'd1;
    end
  end

  assign write_quiet = since_slot_end >= 3'd6;

  // cleaned residual from the remodulator, sample 0 in cycle 4 and sample 1 in cycle 5
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic error_valid;
  logic error_sample;

  always_ff @(posedge clk) begin
    error_re <= eps_re;
    error_im <= eps_im;
  end

  // gradient bases with the rounding offset, sample 0 in cycle 5 and sample 1 in cycle 6
  // eps times the quarter conjugates of (28, 28), (104, 28), (76, 76) and (28, 104) covers
  // every point, the others being turns of these by j.
  logic signed [23:0] round_offset;
  logic signed [23:0] error_re_4;
  logic signed [23:0] error_im_4;
  logic [7:0][23:0] base_product;

  always_ff @(posedge clk) begin
    round_offset <= cfg_mu_replica == 4'd0 ? 24'sd0 : (24'sd1 <<< (cfg_mu_replica - 4'd1)) - 24'sd1;
  end

  assign error_re_4 = 24'(error_re) <<< 2;
  assign error_im_4 = 24'(error_im) <<< 2;

  always_ff @(posedge clk) begin
    base_product[0] <= (error_re_4 <<< 3) - error_re_4 + (error_im_4 <<< 3) - error_im_4 + round_offset;
    base_product[1] <= (error_im_4 <<< 3) - error_im_4 - (error_re_4 <<< 3) + error_re_4 + round_offset;
    base_product[2] <= (error_re_4 <<< 4) + (error_re_4 <<< 3) + (error_re_4 <<< 1) + (error_im_4 <<< 3) - error_im_4 + round_offset;
    base_product[3] <= (error_im_4 <<< 4) + (error_im_4 <<< 3) + (error_im_4 <<< 1) - (error_re_4 <<< 3) + error_re_4 + round_offset;
    base_product[4] <= (error_re_4 <<< 4) + (error_re_4 <<< 1) + error_re_4 + (error_im_4 <<< 4) + (error_im_4 <<< 1) + error_im_4 + round_offset;
    base_product[5] <= (error_im_4 <<< 4) + (error_im_4 <<< 1) + error_im_4 - (error_re_4 <<< 4) - (error_re_4 <<< 1) - error_re_4 + round_offset;
    base_product[6] <= (error_im_4 <<< 4) + (error_im_4 <<< 3) + (error_im_4 <<< 1) + (error_re_4 <<< 3) - error_re_4 + round_offset;
    base_product[7] <= (error_im_4 <<< 3) - error_im_4 - (error_re_4 <<< 4) - (error_re_4 <<< 3) - (error_re_4 <<< 1) + round_offset;
  end

  // rounded steps, broadcast in cycles 5 and 6
  // step = (g + 2^(mu-1) - 1) >>> mu, and round_up marks a remainder of all ones, so a
  // pair adds step + round_up for rnd(g, mu) and ~step + 1 for rnd(-g, mu).
  logic [7:0][23:0] step_value;
  logic [7:0] step_round;
  logic [14:0] remainder_mask;

  assign remainder_mask = 15'((16'd1 << cfg_mu_replica) - 16'd1);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      step_value[i] = $signed(base_product[i]) >>> cfg_mu_replica;
      step_round[i] = cfg_mu_replica != 4'd0 && (15'(base_product[i]) & remainder_mask) == remainder_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      error_valid <= 1'b0;
      error_sample <= 1'b0;
    end else begin
      error_valid <= eps_valid;
      error_sample <= eps_sample;
    end
  end

  // tap pairs
  logic [PAIRS-1:0][21:0] products;
  logic [PAIRS-1:0][3:0] next_index;
  logic [PAIRS-1:0] next_valid;

  assign next_index = {line_index[PAIRS-2:0], current_index};
  assign next_valid = {line_valid[PAIRS-2:0], current_valid};

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    pcc_replica_pair u_pair (
      .clk             (clk),
      .rst_n           (rst_n),
      .run_start       (run_start),
      .slot_start      (slot_start),
      .slot_busy       (slot_busy),
      .next_index      (next_index[k]),
      .next_valid      (next_valid[k]),
      .symbol_index    (line_index[k]),
      .symbol_valid    (line_valid[k]),
      .update_index    (line_index[k + 6]),
      .update_valid    (line_valid[k + 6]),
      .update_capture  (error_valid && !error_sample),
      .step_value      (step_value),
      .step_round      (step_round),
      .write_quiet     (write_quiet),
      .cfg_adapt_en    (cfg_adapt_en),
      .dec_load        (dec_load),
      .product         (products[k])
    );
  end

  // adder tree, one part per slot cycle
  logic [2*COUNT_1-1:0][SUM_WIDTH-1:0] terms_1;
  logic [COUNT_1-1:0][SUM_WIDTH-1:0] level_1;
  logic [2*COUNT_2-1:0][SUM_WIDTH-1:0] terms_2;
  logic [COUNT_2-1:0][SUM_WIDTH-1:0] level_2;
  logic [2*COUNT_3-1:0][SUM_WIDTH-1:0] terms_3;
  logic [COUNT_3-1:0][SUM_WIDTH-1:0] level_3;
  logic [1:0][SUM_WIDTH-1:0] terms_final;

  always_comb begin
    terms_1 = '0;
    for (int i = 0; i < PAIRS; i++) begin
      terms_1[i] = SUM_WIDTH'($signed(products[i]));
    end
    terms_2 = '0;
    for (int i = 0; i < COUNT_1; i++) begin
      terms_2[i] = level_1[i];
    end
    terms_3 = '0;
    for (int i = 0; i < COUNT_2; i++) begin
      terms_3[i] = level_2[i];
    end
    terms_final = '0;
    for (int i = 0; i < COUNT_3; i++) begin
      terms_final[i] = level_3[i];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_busy) begin
      for (int i = 0; i < COUNT_1; i++) begin
        level_1[i] <= terms_1[2*i] + terms_1[2*i+1];
      end
      for (int i = 0; i < COUNT_2; i++) begin
        level_2[i] <= terms_2[2*i] + terms_2[2*i+1];
      end
      for (int i = 0; i < COUNT_3; i++) begin
        level_3[i] <= terms_3[2*i] + terms_3[2*i+1];
      end
    end
  end

  logic signed [SUM_WIDTH-1:0] replica_sum;

  assign replica_sum = $signed(terms_final[0]) + $signed(terms_final[1]);
  assign replica_value = 20'(replica_sum >>> 6);

endmodule
