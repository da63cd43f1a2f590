module pcc_remod
  import pcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    run_start,
  input  logic                    slot_busy,
  input  logic [1:0]              slot_cycle,
  input  logic                    cfg_adapt_en,
  input  logic signed [3:0][11:0] cfg_chan_est_re,
  input  logic signed [3:0][11:0] cfg_chan_est_im,
  input  logic [15:0]             loop_theta,
  input  logic                    dec_load,
  input  logic [3:0]              dec_index,
  input  logic signed [15:0]      res0_re,
  input  logic signed [15:0]      res0_im,
  input  logic signed [15:0]      res1_re,
  input  logic signed [15:0]      res1_im,
  output logic                    eps_valid,
  output logic                    eps_sample,
  output logic signed [15:0]      eps_re,
  output logic signed [15:0]      eps_im
);

  // local clear and slot cycles 1 to 3
  // keep stops synthesis from merging these flops with the equal ones of the other units, which
  // would bring back the die-wide nets.
  logic clear;
  logic [2:0] phase;
  logic slot_start;

  assign slot_start = slot_busy && slot_cycle == 2'd0;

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

  wire slot_end = phase[2];

  // residual history, e(n) is four slots behind the newest residual
  logic [3:0][63:0] history;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      history <= {history[2:0], res0_re, res0_im, res1_re, res1_im};
    end
  end

  // a product with a quarter point part is two shifted rows of the channel value, chosen by a
  // control word that is decoded when the decision loads, so the row multiplexers start from registers
  typedef struct packed {
    logic       negative;
    logic       fine_negative;
    logic [2:0] magnitude;
  } row_control_t;

  function automatic row_control_t row_control(input logic signed [5:0] coefficient);
    logic [4:0] size;
    size = coefficient[5] ? 5'(-coefficient) : coefficient[4:0];
    row_control.negative = coefficient[5];
    row_control.magnitude = {size == 5'd26, size == 5'd19, size == 5'd7};
    row_control.fine_negative = coefficient[5] ^ (size == 5'd7 || size == 5'd26);
  endfunction

  function automatic row_control_t control_re(input logic [3:0] index);
    control_re = row_control(6'(point_re(index) >>> 2));
  endfunction

  function automatic row_control_t control_im(input logic [3:0] index);
    control_im = row_control(6'(point_im(index) >>> 2));
  endfunction

  function automatic row_control_t control_minus_im(input logic [3:0] index);
    control_minus_im = row_control(6'(-(point_im(index) >>> 2)));
  endfunction

  // latest decision, zero before the first decision of a run
  // one copy for each of the three products that use it, kept apart to limit the fanout
  row_control_t [2:0] decision_re;
  row_control_t [2:0] decision_im;
  row_control_t [2:0] decision_minus_im;

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      decision_re <= '0;
      decision_im <= '0;
      decision_minus_im <= '0;
    end else if (dec_load) begin
      for (int i = 0; i < 3; i++) begin
        decision_re[i] <= control_re(dec_index);
        decision_im[i] <= control_im(dec_index);
        decision_minus_im[i] <= control_minus_im(dec_index);
      end
    end
  end

  // recursion cycles 2 to 4
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], dec_load && cfg_adapt_en};
    end
  end

  // channel estimate rotation
  // the loop phase holds theta(n) through the slot whose end loads d(n). its table entry is
  // registered in cycle 0. two rotators take estimates 2 and 3 in cycle 1 and estimates 0 and 1
  // in cycle 2, and their products are summed in the following cycle.
  logic [1:0][9:0] cosine_value;
  logic [1:0][9:0] sine_value;
  logic signed [1:0][11:0] estimate_re;
  logic signed [1:0][11:0] estimate_im;
  logic signed [1:0][21:0] product_re_cosine;
  logic signed [1:0][21:0] product_im_sine;
  logic signed [1:0][21:0] product_re_sine;
  logic signed [1:0][21:0] product_im_cosine;
  logic signed [1:0][12:0] rotated_re;
  logic signed [1:0][12:0] rotated_im;
  logic signed [12:0] channel_2_re;
  logic signed [12:0] channel_2_im;
  logic signed [12:0] channel_3_re;
  logic signed [12:0] channel_3_im;
  logic signed [12:0] channel_0_re;
  logic signed [12:0] channel_0_im;
  logic signed [12:0] channel_1_re;
  logic signed [12:0] channel_1_im;
  logic signed [1:0][14:0] rotated_triple_re;
  logic signed [1:0][14:0] rotated_triple_im;
  logic signed [14:0] triple_2_re;
  logic signed [14:0] triple_2_im;
  logic signed [14:0] triple_3_re;
  logic signed [14:0] triple_3_im;
  logic signed [14:0] triple_0_re;
  logic signed [14:0] triple_0_im;
  logic signed [14:0] triple_1_re;
  logic signed [14:0] triple_1_im;

  (* keep *)
  always_ff @(posedge clk) begin
    if (slot_start) begin
      for (int i = 0; i < 2; i++) begin
        cosine_value[i] <= cosine(loop_theta[15:8]);
        sine_value[i] <= sine(loop_theta[15:8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_busy) begin
      for (int i = 0; i < 2; i++) begin
        estimate_re[i] <= phase[0] ? cfg_chan_est_re[i] : cfg_chan_est_re[i + 2];
        estimate_im[i] <= phase[0] ? cfg_chan_est_im[i] : cfg_chan_est_im[i + 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      product_re_cosine[i] <= 22'($signed(estimate_re[i]) * $signed(cosine_value[i]));
      product_im_sine[i] <= 22'($signed(estimate_im[i]) * $signed(sine_value[i]));
      product_re_sine[i] <= 22'($signed(estimate_re[i]) * $signed(sine_value[i]));
      product_im_cosine[i] <= 22'($signed(estimate_im[i]) * $signed(cosine_value[i]));
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      rotated_re[i] = 13'((23'($signed(product_re_cosine[i])) - 23'($signed(product_im_sine[i]))) >>> 9);
      rotated_im[i] = 13'((23'($signed(product_re_sine[i])) + 23'($signed(product_im_cosine[i]))) >>> 9);
      rotated_triple_re[i] = 15'($signed(rotated_re[i])) + (15'($signed(rotated_re[i])) <<< 1);
      rotated_triple_im[i] = 15'($signed(rotated_im[i])) + (15'($signed(rotated_im[i])) <<< 1);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      channel_2_re <= rotated_re[0];
      channel_2_im <= rotated_im[0];
      channel_3_re <= rotated_re[1];
      channel_3_im <= rotated_im[1];
      triple_2_re <= rotated_triple_re[0];
      triple_2_im <= rotated_triple_im[0];
      triple_3_re <= rotated_triple_re[1];
      triple_3_im <= rotated_triple_im[1];
    end
    if (phase[2]) begin
      channel_0_re <= rotated_re[0];
      channel_0_im <= rotated_im[0];
      channel_1_re <= rotated_re[1];
      channel_1_im <= rotated_im[1];
      triple_0_re <= rotated_triple_re[0];
      triple_0_im <= rotated_triple_im[0];
      triple_1_re <= rotated_triple_re[1];
      triple_1_im <= rotated_triple_im[1];
    end
  end

  // negative rows are inverted and counted in ones, so no negation adder is needed
  task automatic product_rows(
    input  logic signed [12:0] value,
    input  logic signed [14:0] triple,
    input  row_control_t       control,
    output logic [19:0]        large_row,
    output logic [19:0]        fine_row,
    output logic [1:0]         ones
  );
    logic [19:0] single;
    logic [19:0] triple_wide;
    single = 20'(value);
    triple_wide = 20'(triple);
    large_row = ({20{control.magnitude[0]}} & (single << 3)) | ({20{control.magnitude[1]}} & (single << 4)) |
                ({20{control.magnitude[2]}} & (single << 5));
    fine_row = ({20{control.magnitude[0]}} & single) | ({20{control.magnitude[1]}} & triple_wide) |
               ({20{control.magnitude[2]}} & (triple_wide << 1));
    large_row = control.negative ? ~large_row : large_row;
    fine_row = control.fine_negative ? ~fine_row : fine_row;
    ones = 2'(control.negative) + 2'(control.fine_negative);
  endtask

  // previous decision terms, both samples at the end of slot cycle 3
  // the latest decision is d(n - 1) from slot cycle 1 of the slot that loads d(n).
  logic [1:0][19:0] earlier_large_re;
  logic [1:0][19:0] earlier_fine_re;
  logic [1:0][1:0] earlier_ones_re;
  logic [1:0][19:0] earlier_large_im;
  logic [1:0][19:0] earlier_fine_im;
  logic [1:0][1:0] earlier_ones_im;
  logic [1:0][19:0] later_large_re;
  logic [1:0][19:0] later_fine_re;
  logic [1:0][1:0] later_ones_re;
  logic [1:0][19:0] later_large_im;
  logic [1:0][19:0] later_fine_im;
  logic [1:0][1:0] later_ones_im;
  logic signed [1:0][19:0] earlier_term_re;
  logic signed [1:0][19:0] earlier_term_im;

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      earlier_term_re[0] <= $signed(earlier_large_re[0]) + $signed(earlier_fine_re[0])
                            + $signed(earlier_large_re[1]) + $signed(earlier_fine_re[1])
                            + 20'(earlier_ones_re[0]) + 20'(earlier_ones_re[1]);
      earlier_term_im[0] <= $signed(earlier_large_im[0]) + $signed(earlier_fine_im[0])
                            + $signed(earlier_large_im[1]) + $signed(earlier_fine_im[1])
                            + 20'(earlier_ones_im[0]) + 20'(earlier_ones_im[1]);
      earlier_term_re[1] <= $signed(later_large_re[0]) + $signed(later_fine_re[0])
                            + $signed(later_large_re[1]) + $signed(later_fine_re[1])
                            + 20'(later_ones_re[0]) + 20'(later_ones_re[1]);
      earlier_term_im[1] <= $signed(later_large_im[0]) + $signed(later_fine_im[0])
                            + $signed(later_large_im[1]) + $signed(later_fine_im[1])
                            + 20'(later_ones_im[0]) + 20'(later_ones_im[1]);
    end
  end

  // remodulated far-end signal, sample 0 in cycle 1 from the decision register and
  // sample 1 in cycle 2 from the latest decision, each with its own rows
  row_control_t current_re;
  row_control_t current_im;
  row_control_t current_minus_im;
  logic [1:0][19:0] large_re;
  logic [1:0][19:0] fine_re;
  logic [1:0][1:0] ones_re;
  logic [1:0][19:0] large_im;
  logic [1:0][19:0] fine_im;
  logic [1:0][1:0] ones_im;
  logic [1:0][19:0] latest_large_re;
  logic [1:0][19:0] latest_fine_re;
  logic [1:0][1:0] latest_ones_re;
  logic [1:0][19:0] latest_large_im;
  logic [1:0][19:0] latest_fine_im;
  logic [1:0][1:0] latest_ones_im;
  logic signed [19:0] far_end_sum_re;
  logic signed [19:0] far_end_sum_im;
  logic signed [19:0] latest_sum_re;
  logic signed [19:0] latest_sum_im;
  logic signed [16:0] far_end_0_re;
  logic signed [16:0] far_end_0_im;
  logic signed [16:0] far_end_1_re;
  logic signed [16:0] far_end_1_im;

  assign current_re = control_re(dec_index);
  assign current_im = control_im(dec_index);
  assign current_minus_im = control_minus_im(dec_index);

  // every product_rows call sits in this one block, since icarus wakes two always_comb blocks
  // that call the same task from each other without end
  always_comb begin
    product_rows(channel_2_re, triple_2_re, decision_re[0], earlier_large_re[0], earlier_fine_re[0], earlier_ones_re[0]);
    product_rows(channel_2_im, triple_2_im, decision_minus_im[0], earlier_large_re[1], earlier_fine_re[1], earlier_ones_re[1]);
    product_rows(channel_2_re, triple_2_re, decision_im[0], earlier_large_im[0], earlier_fine_im[0], earlier_ones_im[0]);
    product_rows(channel_2_im, triple_2_im, decision_re[0], earlier_large_im[1], earlier_fine_im[1], earlier_ones_im[1]);
    product_rows(channel_3_re, triple_3_re, decision_re[1], later_large_re[0], later_fine_re[0], later_ones_re[0]);
    product_rows(channel_3_im, triple_3_im, decision_minus_im[1], later_large_re[1], later_fine_re[1], later_ones_re[1]);
    product_rows(channel_3_re, triple_3_re, decision_im[1], later_large_im[0], later_fine_im[0], later_ones_im[0]);
    product_rows(channel_3_im, triple_3_im, decision_re[1], later_large_im[1], later_fine_im[1], later_ones_im[1]);
    product_rows(channel_0_re, triple_0_re, current_re, large_re[0], fine_re[0], ones_re[0]);
    product_rows(channel_0_im, triple_0_im, current_minus_im, large_re[1], fine_re[1], ones_re[1]);
    product_rows(channel_0_re, triple_0_re, current_im, large_im[0], fine_im[0], ones_im[0]);
    product_rows(channel_0_im, triple_0_im, current_re, large_im[1], fine_im[1], ones_im[1]);
    far_end_sum_re = earlier_term_re[0] + $signed(large_re[0]) + $signed(fine_re[0]) + $signed(large_re[1])
                     + $signed(fine_re[1]) + 20'(ones_re[0]) + 20'(ones_re[1]);
    far_end_sum_im = earlier_term_im[0] + $signed(large_im[0]) + $signed(fine_im[0]) + $signed(large_im[1])
                     + $signed(fine_im[1]) + 20'(ones_im[0]) + 20'(ones_im[1]);
    product_rows(channel_1_re, triple_1_re, decision_re[2], latest_large_re[0], latest_fine_re[0], latest_ones_re[0]);
    product_rows(channel_1_im, triple_1_im, decision_minus_im[2], latest_large_re[1], latest_fine_re[1], latest_ones_re[1]);
    product_rows(channel_1_re, triple_1_re, decision_im[2], latest_large_im[0], latest_fine_im[0], latest_ones_im[0]);
    product_rows(channel_1_im, triple_1_im, decision_re[2], latest_large_im[1], latest_fine_im[1], latest_ones_im[1]);
    latest_sum_re = earlier_term_re[1] + $signed(latest_large_re[0]) + $signed(latest_fine_re[0])
                    + $signed(latest_large_re[1]) + $signed(latest_fine_re[1])
                    + 20'(latest_ones_re[0]) + 20'(latest_ones_re[1]);
    latest_sum_im = earlier_term_im[1] + $signed(latest_large_im[0]) + $signed(latest_fine_im[0])
                    + $signed(latest_large_im[1]) + $signed(latest_fine_im[1])
                    + 20'(latest_ones_im[0]) + 20'(latest_ones_im[1]);
  end

  // points are multiples of 4, so the shift by 5 becomes a shift by 3
  always_ff @(posedge clk) begin
    far_end_0_re <= 17'(far_end_sum_re >>> 3);
    far_end_0_im <= 17'(far_end_sum_im >>> 3);
    far_end_1_re <= 17'(latest_sum_re >>> 3);
    far_end_1_im <= 17'(latest_sum_im >>> 3);
  end

  // cleaned residual, sample 0 in cycle 2, sample 1 in cycle 3
  function automatic logic signed [15:0] saturate_16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate_16 = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      saturate_16 = 16'sh8000;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  logic signed [15:0] cleaned_0_re;
  logic signed [15:0] cleaned_0_im;
  logic signed [15:0] cleaned_1_re;
  logic signed [15:0] cleaned_1_im;

  assign cleaned_0_re = saturate_16(18'($signed(history[3][63:48])) - 18'(far_end_0_re));
  assign cleaned_0_im = saturate_16(18'($signed(history[3][47:32])) - 18'(far_end_0_im));
  assign cleaned_1_re = saturate_16(18'($signed(history[3][31:16])) - 18'(far_end_1_re));
  assign cleaned_1_im = saturate_16(18'($signed(history[3][15:0])) - 18'(far_end_1_im));

  always_ff @(posedge clk) begin
    eps_re <= stage[1] ? cleaned_1_re : cleaned_0_re;
    eps_im <= stage[1] ? cleaned_1_im : cleaned_0_im;
  end

  assign eps_valid = stage[1] || stage[2];
  assign eps_sample = stage[2];

endmodule
