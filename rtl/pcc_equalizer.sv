module pcc_equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic               slot_busy,
  input  logic [1:0]         slot_cycle,
  input  logic               cfg_eq_adapt_en,
  input  logic [3:0]         cfg_mu_eq,
  input  logic               res_valid,
  input  logic signed [15:0] res0_re,
  input  logic signed [15:0] res0_im,
  input  logic signed [15:0] res1_re,
  input  logic signed [15:0] res1_im,
  output logic               z_valid,
  output logic signed [15:0] z_re,
  output logic signed [15:0] z_im,
  input  logic               error_valid,
  input  logic signed [15:0] error_re,
  input  logic signed [15:0] error_im
);

  localparam logic signed [23:0] TAP_ONE = 24'sd4194304;

  logic signed [23:0] tap_re [8];
  logic signed [23:0] tap_im [8];

  // residual line, e >>> 4, newest first
  logic signed [11:0] line0_re;
  logic signed [11:0] line0_im;
  logic signed [11:0] line1_re;
  logic signed [11:0] line1_im;
  logic signed [11:0] line2_re;
  logic signed [11:0] line2_im;
  logic               line3_sign_re;
  logic               line3_sign_im;
  logic signed [11:0] line0_odd_re;
  logic signed [11:0] line0_odd_im;
  logic signed [11:0] line1_odd_re;
  logic signed [11:0] line1_odd_im;
  logic signed [11:0] line2_odd_re;
  logic signed [11:0] line2_odd_im;
  logic signed [11:0] line3_odd_re;
  logic signed [11:0] line3_odd_im;
  logic [1:0]         line4_sign_re;
  logic [1:0]         line4_sign_im;
  logic               line5_odd_sign_re;
  logic               line5_odd_sign_im;
  logic               residual_present;
  logic [2:0]         residual_copy;
  logic [1:0]         residual_slots;
  logic               slot_end;
  logic [3:0]         start_clear;
  logic [2:0]         line_shift;

  // sum
  logic [1:0]         select_even;
  logic [1:0]         select_odd;
  logic [2:0]         data_cycle;
  logic               sum_active;
  logic               products_first;
  logic               products_last;
  logic signed [11:0] even_tap_re;
  logic signed [11:0] even_tap_im;
  logic signed [11:0] even_data_re;
  logic signed [11:0] even_data_im;
  logic signed [11:0] odd_tap_re;
  logic signed [11:0] odd_tap_im;
  logic signed [11:0] odd_data_re;
  logic signed [11:0] odd_data_im;
  logic [63:0]        even_terms_re;
  logic [63:0]        odd_terms_re;
  logic [63:0]        even_terms_im;
  logic [63:0]        odd_terms_im;
  logic [27:0]        products_re [4];
  logic [27:0]        products_im [4];
  logic [27:0]        partial_re;
  logic [27:0]        partial_im;
  logic [27:0]        accumulator_re;
  logic [27:0]        accumulator_im;

  // update
  logic [7:0]         sign_re;
  logic [7:0]         sign_im;
  logic [31:0]        half_step;
  logic [31:0]        half_step_low;
  logic [31:0]        half_step_plus;
  logic [31:0]        half_step_minus;
  logic [31:0]        error_re_wide;
  logic [31:0]        error_im_wide;
  logic [31:0]        up_a;
  logic [31:0]        up_b;
  logic [31:0]        down_a;
  logic [31:0]        down_b;
  logic signed [17:0] step_up_a;
  logic signed [17:0] step_up_b;
  logic signed [17:0] step_down_a;
  logic signed [17:0] step_down_b;
  logic               step_valid;
  logic [7:0]         update_sign_re;
  logic [7:0]         update_sign_im;
  logic               update_busy;
  logic [1:0]         update_pair;
  logic [1:0]         preload_next;
  logic [1:0]         preload_re;
  logic [1:0]         preload_im;
  logic [1:0]         preload_sign;
  logic signed [23:0] lane_operand_re [2];
  logic signed [23:0] lane_operand_im [2];
  logic [1:0]         lane_sign_re;
  logic [1:0]         lane_sign_im;
  logic [3:0]         pair_write;
  logic               reset_copy;
  logic [3:0]         tap_clear_re;
  logic [3:0]         tap_clear_im;
  logic signed [23:0] lane_tap_re [2];
  logic signed [23:0] lane_tap_im [2];

  assign slot_end = slot_busy && slot_cycle == 2'd3;

  // the start clears a cycle late, from registers of their own to limit fanout.
  // no slot can begin in the cycle after a start.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_clear[0] <= 1'b0;
    end else begin
      start_clear[0] <= run_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_clear[1] <= 1'b0;
    end else begin
      start_clear[1] <= run_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_clear[2] <= 1'b0;
    end else begin
      start_clear[2] <= run_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_clear[3] <= 1'b0;
    end else begin
      start_clear[3] <= run_start;
    end
  end


  // residual line
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      residual_present <= 1'b0;
      residual_slots <= 2'd0;
    end else begin
      if (slot_busy && slot_cycle == 2'd0) begin
        residual_present <= res_valid;
      end
      if (slot_end && residual_present && residual_slots != 2'd3) begin
        residual_slots <= residual_slots + 2'd1;
      end
    end
  end

  // copies of the residual flag share the load of the line enables
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      residual_copy[0] <= 1'b0;
    end else if (slot_busy && slot_cycle == 2'd0) begin
      residual_copy[0] <= res_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      residual_copy[1] <= 1'b0;
    end else if (slot_busy && slot_cycle == 2'd0) begin
      residual_copy[1] <= res_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      residual_copy[2] <= 1'b0;
    end else if (slot_busy && slot_cycle == 2'd0) begin
      residual_copy[2] <= res_valid;
    end
  end

  assign line_shift = {3{slot_end}} & residual_copy;

  // missing history reads as zero, so the line clears at a start
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[0]) begin
      line0_re <= 12'sd0;
      line0_im <= 12'sd0;
      line1_re <= 12'sd0;
      line1_im <= 12'sd0;
      line2_re <= 12'sd0;
      line2_im <= 12'sd0;
    end else if (line_shift[0]) begin
      line0_re <= 12'(res0_re >>> 4);
      line0_im <= 12'(res0_im >>> 4);
      line1_re <= line0_re;
      line1_im <= line0_im;
      line2_re <= line1_re;
      line2_im <= line1_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[1]) begin
      line0_odd_re <= 12'sd0;
      line0_odd_im <= 12'sd0;
      line1_odd_re <= 12'sd0;
      line1_odd_im <= 12'sd0;
      line2_odd_re <= 12'sd0;
      line2_odd_im <= 12'sd0;
      line3_odd_re <= 12'sd0;
      line3_odd_im <= 12'sd0;
    end else if (line_shift[1]) begin
      line0_odd_re <= 12'(res1_re >>> 4);
      line0_odd_im <= 12'(res1_im >>> 4);
      line1_odd_re <= line0_odd_re;
      line1_odd_im <= line0_odd_im;
      line2_odd_re <= line1_odd_re;
      line2_odd_im <= line1_odd_im;
      line3_odd_re <= line2_odd_re;
      line3_odd_im <= line2_odd_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[2]) begin
      line3_sign_re <= 1'b0;
      line3_sign_im <= 1'b0;
      line4_sign_re <= 2'd0;
      line4_sign_im <= 2'd0;
      line5_odd_sign_re <= 1'b0;
      line5_odd_sign_im <= 1'b0;
    end else if (line_shift[2]) begin
      line3_sign_re <= line2_re[11];
      line3_sign_im <= line2_im[11];
      line4_sign_re <= {line3_odd_re[11], line3_sign_re};
      line4_sign_im <= {line3_odd_im[11], line3_sign_im};
      line5_odd_sign_re <= line4_sign_re[1];
      line5_odd_sign_im <= line4_sign_im[1];
    end
  end

  // the sum takes pair 3 first, so that the data of every cycle is known a cycle ahead.
  // the tap pair of each cycle comes from local copies of the slot cycle, one per operand group.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_even <= 2'd3;
      select_odd <= 2'd3;
    end else begin
      select_even <= slot_busy ? ~(slot_cycle + 2'd1) : 2'd3;
      select_odd <= slot_busy ? ~(slot_cycle + 2'd1) : 2'd3;
    end
  end

  // cycles 1 to 3 one-hot, so that only slot_busy selects the data in cycle 0 and while idle
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_cycle <= 3'd0;
    end else begin
      data_cycle <= {slot_busy && slot_cycle == 2'd2, slot_busy && slot_cycle == 2'd1,
                     slot_busy && slot_cycle == 2'd0};
    end
  end

  // data of the next cycle, allowing for the line shift at the end of a slot
  always_ff @(posedge clk) begin
    if (data_cycle[0]) begin
      even_data_re <= line0_re;
      even_data_im <= line0_im;
      odd_data_re <= line1_odd_re;
      odd_data_im <= line1_odd_im;
    end else if (data_cycle[1]) begin
      even_data_re <= 12'(res0_re >>> 4);
      even_data_im <= 12'(res0_im >>> 4);
      odd_data_re <= line0_odd_re;
      odd_data_im <= line0_odd_im;
    end else if (data_cycle[2] ? residual_copy[0] : slot_busy) begin
      even_data_re <= line1_re;
      even_data_im <= line1_im;
      odd_data_re <= line2_odd_re;
      odd_data_im <= line2_odd_im;
    end else begin
      even_data_re <= line2_re;
      even_data_im <= line2_im;
      odd_data_re <= line3_odd_re;
      odd_data_im <= line3_odd_im;
    end
  end

  assign even_tap_re = tap_re[{select_even, 1'b0}][23:12];
  assign even_tap_im = tap_im[{select_even, 1'b0}][23:12];
  assign odd_tap_re = tap_re[{select_odd, 1'b1}][23:12];
  assign odd_tap_im = tap_im[{select_odd, 1'b1}][23:12];

  // products in carry-save form, one word pair per tap and part, summed in the next cycle
  assign even_terms_re = add_terms(product_terms(even_tap_re, even_data_re, 1'b0),
                                   product_terms(even_tap_im, even_data_im, 1'b1));
  assign odd_terms_re = add_terms(product_terms(odd_tap_re, odd_data_re, 1'b0),
                                  product_terms(odd_tap_im, odd_data_im, 1'b1));
  assign even_terms_im = add_terms(product_terms(even_tap_re, even_data_im, 1'b0),
                                   product_terms(even_tap_im, even_data_re, 1'b0));
  assign odd_terms_im = add_terms(product_terms(odd_tap_re, odd_data_im, 1'b0),
                                  product_terms(odd_tap_im, odd_data_re, 1'b0));

  always_ff @(posedge clk) begin
    products_re[0] <= even_terms_re[59:32];
    products_re[1] <= even_terms_re[27:0];
    products_re[2] <= odd_terms_re[59:32];
    products_re[3] <= odd_terms_re[27:0];
    products_im[0] <= even_terms_im[59:32];
    products_im[1] <= even_terms_im[27:0];
    products_im[2] <= odd_terms_im[59:32];
    products_im[3] <= odd_terms_im[27:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[2]) begin
      products_first <= 1'b0;
      products_last <= 1'b0;
    end else begin
      products_first <= slot_busy && slot_cycle == 2'd0;
      products_last <= slot_end;
    end
  end

  assign partial_re = add_five(products_first ? 28'd0 : accumulator_re, products_re[0], products_re[1],
                                products_re[2], products_re[3]);
  assign partial_im = add_five(products_first ? 28'd0 : accumulator_im, products_im[0], products_im[1],
                                products_im[2], products_im[3]);

  always_ff @(posedge clk) begin
    accumulator_re <= partial_re;
    accumulator_im <= partial_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      sum_active <= 1'b0;
      z_valid <= 1'b0;
    end else if (slot_busy && slot_cycle == 2'd0) begin
      sum_active <= res_valid && residual_slots[1];
      z_valid <= sum_active;
    end
  end

  // z(n) loads in the cycle after the last products, before the slot that derotates it
  always_ff @(posedge clk) begin
    if (products_last && sum_active) begin
      z_re <= saturate_z(partial_re);
      z_im <= saturate_z(partial_im);
    end
  end

  // residual signs of z(n), read two slots later
  assign sign_re = {line5_odd_sign_re, line4_sign_re[0], line4_sign_re[1], line3_sign_re,
                    line3_odd_re[11], line2_re[11], line2_odd_re[11], line1_re[11]};
  assign sign_im = {line5_odd_sign_im, line4_sign_im[0], line4_sign_im[1], line3_sign_im,
                    line3_odd_im[11], line2_im[11], line2_odd_im[11], line1_im[11]};

  // rounding constants, held in registers as the step size is static during a run
  always_ff @(posedge clk) begin
    half_step_low <= ~(cfg_mu_eq == 4'd0 ? 32'd0 : 32'd1 << (cfg_mu_eq - 4'd1));
    half_step_plus <= (cfg_mu_eq == 4'd0 ? 32'd0 : 32'd1 << (cfg_mu_eq - 4'd1)) + 32'd1;
  end

  // kept, since synthesis would merge half_step_minus[0] into half_step[0] and the upper bits of
  // half_step_minus into one flop, and the merged flops then have no partner in the RTL for the
  // register-by-register comparison of sign-off
  (* keep *)
  always_ff @(posedge clk) begin
    half_step <= cfg_mu_eq == 4'd0 ? 32'd0 : 32'd1 << (cfg_mu_eq - 4'd1);
    half_step_minus <= -(cfg_mu_eq == 4'd0 ? 32'd0 : 32'd1 << (cfg_mu_eq - 4'd1));
  end

  // rounded steps for both signs of (re + im) and (im - re), registered in cycle 2
  // rnd(-x, k) is ~((x - h - 1) >>> k), so the negative steps need no negation
  assign error_re_wide = 32'(error_re);
  assign error_im_wide = 32'(error_im);
  assign up_a = add_three(error_re_wide, error_im_wide, half_step);
  assign down_a = add_three(error_re_wide, error_im_wide, half_step_low);
  assign up_b = add_three(error_im_wide, ~error_re_wide, half_step_plus);
  assign down_b = add_three(error_im_wide, ~error_re_wide, half_step_minus);

  always_ff @(posedge clk) begin
    if (slot_busy && slot_cycle == 2'd2) begin
      step_up_a <= 18'($signed(up_a) >>> cfg_mu_eq);
      step_up_b <= 18'($signed(up_b) >>> cfg_mu_eq);
      step_down_a <= ~18'($signed(down_a) >>> cfg_mu_eq);
      step_down_b <= ~18'($signed(down_b) >>> cfg_mu_eq);
      update_sign_re <= sign_re;
      update_sign_im <= sign_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      step_valid <= 1'b0;
    end else if (slot_busy && slot_cycle == 2'd2) begin
      step_valid <= error_valid && cfg_eq_adapt_en;
    end
  end

  // taps 6 and 7 are written at the end of cycle 3, the other pairs in the three cycles that follow,
  // each before the next sum reads it, whether or not a slot is running
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      update_busy <= 1'b0;
      update_pair <= 2'd0;
    end else if (slot_end && step_valid) begin
      update_busy <= 1'b1;
      update_pair <= 2'd1;
    end else if (update_busy) begin
      update_busy <= update_pair != 2'd3;
      update_pair <= update_pair + 2'd1;
    end
  end

  // one-hot pair writes, decoded a cycle ahead to limit fanout
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      pair_write <= 4'd0;
    end else begin
      pair_write <= {slot_busy && slot_cycle == 2'd2 && error_valid && cfg_eq_adapt_en,
                     slot_end && step_valid,
                     update_busy && update_pair == 2'd1, update_busy && update_pair == 2'd2};
    end
  end

  // the taps and signs of the next pair are fetched a cycle ahead, in step with the write sequence
  assign preload_next = slot_busy && slot_cycle == 2'd2 ? 2'd2 :
                        preload_sign == 2'd3 ? 2'd3 : preload_sign - 2'd1;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || start_clear[3]) begin
      preload_re <= 2'd3;
      preload_im <= 2'd3;
      preload_sign <= 2'd3;
    end else begin
      preload_re <= preload_next;
      preload_im <= preload_next;
      preload_sign <= preload_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_operand_re[lane] <= tap_re[{preload_re, 1'(lane)}];
      lane_operand_im[lane] <= tap_im[{preload_im, 1'(lane)}];
      lane_sign_re[lane] <= preload_sign == 2'd3 ? sign_re[6 + lane] : update_sign_re[{preload_sign, 1'(lane)}];
      lane_sign_im[lane] <= preload_sign == 2'd3 ? sign_im[6 + lane] : update_sign_im[{preload_sign, 1'(lane)}];
    end
  end

  // g = (sr re + si im, sr im - si re) of the rotated error
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [17:0] delta_re;
      logic signed [17:0] delta_im;
      case ({lane_sign_re[lane], lane_sign_im[lane]})
        2'b00: begin
          delta_re = step_up_a;
          delta_im = step_up_b;
        end
        2'b01: begin
          delta_re = step_down_b;
          delta_im = step_up_a;
        end
        2'b10: begin
          delta_re = step_up_b;
          delta_im = step_down_a;
        end
        default: begin
          delta_re = step_down_a;
          delta_im = step_down_b;
        end
      endcase
      lane_tap_re[lane] = saturate_tap(lane_operand_re[lane], delta_re);
      lane_tap_im[lane] = saturate_tap(lane_operand_im[lane], delta_im);
    end
  end

  // taps clear two cycles after a reset or start, when no write is pending any more.
  // the clear is held in one register per pair and part to limit fanout, fed from local copies
  // of reset and start, as the shared clear net is slow here.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_copy <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tap_clear_re <= {4{!reset_copy || start_clear[0]}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tap_clear_im <= {4{!reset_copy || start_clear[0]}};
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (tap_clear_re[pair]) begin
          tap_re[2 * pair + lane] <= 2 * pair + lane == 4 ? TAP_ONE : 24'sd0;
        end else if (pair_write[pair]) begin
          tap_re[2 * pair + lane] <= lane_tap_re[lane];
        end
        if (tap_clear_im[pair]) begin
          tap_im[2 * pair + lane] <= 24'sd0;
        end else if (pair_write[pair]) begin
          tap_im[2 * pair + lane] <= lane_tap_im[lane];
        end
      end
    end
  end

  function automatic logic signed [15:0] saturate_z(input logic [27:0] total);
    logic signed [21:0] scaled;
    scaled = 22'($signed(total) >>> 6);
    return scaled > 22'sd32767 ? 16'sd32767 : scaled < -22'sd32768 ? -16'sd32768 : 16'(scaled);
  endfunction

  function automatic logic signed [23:0] saturate_tap(input logic signed [23:0] tap, input logic signed [17:0] delta);
    logic [31:0] total;
    logic overflow;
    total = fast_add(32'(tap), 32'(delta));
    overflow = total[24] != total[23];
    return overflow ? {total[24], {23{!total[24]}}} : total[23:0];
  endfunction

  // radix-4 booth rows of a b, negated when flip is set, reduced to a sum and a carry word
  function automatic logic [63:0] product_terms(input logic signed [11:0] a, input logic signed [11:0] b,
                                                input logic flip);
    logic [31:0] rows [6];
    logic [31:0] negate;
    logic [31:0] sum [4];
    logic [31:0] carry [4];
    logic [2:0] digit;
    logic [31:0] magnitude;
    logic negative;
    negate = '0;
    for (int index = 0; index < 6; index++) begin
      digit = {b[2 * index + 1], b[2 * index], index == 0 ? 1'b0 : b[2 * index - 1]};
      negative = digit[2] ^ flip;
      magnitude = digit[1] ^ digit[0] ? 32'(a) :
                  digit == 3'b011 || digit == 3'b100 ? 32'(a) << 1 : '0;
      rows[index] = (negative ? ~magnitude : magnitude) << (2 * index);
      negate[2 * index] = negative;
    end
    {sum[0], carry[0]} = compress(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = compress(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = compress(sum[2], carry[2], carry[1]);
    return compress(sum[3], carry[3], negate);
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // parallel-prefix adder, since the ripple adder that synthesis picks is too slow here
  function automatic logic [31:0] fast_add(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int span = 1; span < 32; span = span * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int position = span; position < 32; position++) begin
        next_generate[position] = generate_bits[position] |
                                  (propagate_bits[position] & generate_bits[position - span]);
        next_propagate[position] = propagate_bits[position] & propagate_bits[position - span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return (x ^ y) ^ {generate_bits[30:0], 1'b0};
  endfunction

  function automatic logic [63:0] add_terms(input logic [63:0] first, input logic [63:0] second);
    logic [63:0] partial;
    partial = compress(first[63:32], first[31:0], second[63:32]);
    return compress(partial[63:32], partial[31:0], second[31:0]);
  endfunction

  function automatic logic [27:0] add_five(input logic [27:0] accumulator, input logic [27:0] word0,
                                           input logic [27:0] word1, input logic [27:0] word2,
                                           input logic [27:0] word3);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [31:0] total;
    first = compress(32'(accumulator), 32'(word0), 32'(word1));
    second = compress(first[63:32], first[31:0], 32'(word2));
    third = compress(second[63:32], second[31:0], 32'(word3));
    total = fast_add(third[63:32], third[31:0]);
    return total[27:0];
  endfunction

  function automatic logic [31:0] add_three(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [63:0] terms;
    terms = compress(x, y, z);
    return fast_add(terms[63:32], terms[31:0]);
  endfunction

endmodule
