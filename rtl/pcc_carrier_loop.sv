module pcc_carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic               slot_busy,
  input  logic [1:0]         slot_cycle,
  input  logic               cfg_loop_en,
  input  logic [3:0]         cfg_kp,
  input  logic [3:0]         cfg_ki,
  input  logic               z_valid,
  input  logic signed [15:0] z_re,
  input  logic signed [15:0] z_im,
  output logic               derotated_valid,
  output logic signed [15:0] derotated_re,
  output logic signed [15:0] derotated_im,
  output logic [15:0]        loop_theta,
  input  logic signed [7:0]  dec_point_re,
  input  logic signed [7:0]  dec_point_im,
  output logic               error_valid,
  output logic signed [15:0] error_re,
  output logic signed [15:0] error_im
);

  localparam logic signed [27:0] SAMPLE_MAX = 28'sd32767;
  localparam logic signed [27:0] SAMPLE_MIN = -28'sd32768;
  localparam logic signed [24:0] INTEGRATOR_MAX = 25'sd8388607;
  localparam logic signed [24:0] INTEGRATOR_MIN = -25'sd8388608;

  logic               first_cycle;
  logic               slot_end;
  logic               loop_valid;
  logic               loop_update;
  logic signed [23:0] integrator;

  // phase table values of the current slot
  logic signed [9:0]  rotate_cos;
  logic signed [9:0]  rotate_sin;
  logic signed [9:0]  derotate_cos;
  logic signed [9:0]  derotate_sin;

  // decision point
  logic signed [5:0]  quarter_re;
  logic signed [5:0]  quarter_im;
  logic signed [15:0] point_cos_re;
  logic signed [15:0] point_sin_im;
  logic signed [15:0] point_sin_re;
  logic signed [15:0] point_cos_im;

  // multipliers, one per product, operands straight from registers
  logic signed [25:0] derotate_product [4];
  logic signed [25:0] rotate_product [4];
  logic signed [21:0] detector_product [2];
  logic               reset_copy;
  logic               start_copy;
  logic               in_cycle_one;
  logic               in_cycle_two;
  logic signed [27:0] derotated_full_re;
  logic signed [27:0] derotated_full_im;
  logic signed [27:0] derotated_shifted_re;
  logic signed [27:0] derotated_shifted_im;
  logic signed [27:0] detector_shifted;

  // rotated error
  logic signed [16:0] point_rotated_re;
  logic signed [16:0] point_rotated_im;
  logic signed [26:0] held_rotated_re;
  logic signed [26:0] held_rotated_im;
  logic signed [27:0] error_full_re;
  logic signed [27:0] error_full_im;
  logic signed [27:0] error_shifted_re;
  logic signed [27:0] error_shifted_im;

  // loop filter
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic signed [15:0] detector;
  logic signed [24:0] integrator_next;
  logic [15:0]        half_kp;
  logic signed [16:0] proportional_sum;
  logic [15:0]        proportional;
  logic               integral_round;
  logic [15:0]        integral_step;

  assign first_cycle = slot_busy && slot_cycle == 2'd0;
  assign slot_end = slot_busy && slot_cycle == 2'd3;

  // cycles 1 and 2 are known a cycle ahead, so their enables come from registers of their own
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cycle_one <= 1'b0;
      in_cycle_two <= 1'b0;
    end else begin
      in_cycle_one <= first_cycle;
      in_cycle_two <= slot_busy && slot_cycle == 2'd1;
    end
  end

  assign loop_update = loop_valid && cfg_loop_en;

  // every point is a multiple of 4, which shortens the error path
  assign quarter_re = 6'(dec_point_re >>> 2);
  assign quarter_im = 6'(dec_point_im >>> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else if (run_start) begin
      loop_valid <= 1'b0;
    end else if (slot_end) begin
      loop_valid <= z_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      rotate_cos <= pcc_pkg::cosine(loop_theta[15:8]);
      rotate_sin <= pcc_pkg::sine(loop_theta[15:8]);
    end
  end

  // the derotator has copies of its own, to halve the load on the table registers
  (* keep *)
  always_ff @(posedge clk) begin
    if (first_cycle) begin
      derotate_cos <= pcc_pkg::cosine(loop_theta[15:8]);
      derotate_sin <= pcc_pkg::sine(loop_theta[15:8]);
    end
  end

  // z and the table values are stable in cycle 1, the held sample and the point from cycle 3 to cycle 0,
  // so the product registers run freely and are read only in the cycle after
  always_ff @(posedge clk) begin
    derotate_product[0] <= z_re * derotate_cos;
    derotate_product[1] <= z_im * derotate_sin;
    derotate_product[2] <= z_im * derotate_cos;
    derotate_product[3] <= z_re * derotate_sin;
    rotate_product[0] <= held_re * rotate_cos;
    rotate_product[1] <= held_im * rotate_sin;
    rotate_product[2] <= held_im * rotate_cos;
    rotate_product[3] <= held_re * rotate_sin;
    detector_product[0] <= held_re * quarter_im;
    detector_product[1] <= held_im * quarter_re;
  end

  // derotated sample to the slicer in cycle 2
  assign derotated_full_re = 28'(fast_add(32'(derotate_product[0]), 32'(derotate_product[1]), 1'b0));
  assign derotated_full_im = 28'(fast_add(32'(derotate_product[2]), ~32'(derotate_product[3]), 1'b1));
  assign derotated_shifted_re = derotated_full_re >>> 9;
  assign derotated_shifted_im = derotated_full_im >>> 9;
  assign derotated_valid = z_valid && slot_busy && slot_cycle == 2'd2;
  assign derotated_re = derotated_shifted_re > SAMPLE_MAX ? 16'sd32767 :
                        derotated_shifted_re < SAMPLE_MIN ? -16'sd32768 : 16'(derotated_shifted_re);
  assign derotated_im = derotated_shifted_im > SAMPLE_MAX ? 16'sd32767 :
                        derotated_shifted_im < SAMPLE_MIN ? -16'sd32768 : 16'(derotated_shifted_im);

  always_ff @(posedge clk) begin
    if (derotated_valid) begin
      held_re <= derotated_re;
      held_im <= derotated_im;
    end
  end

  // error rotated back, expanded as 8 b CS - z' CS with z' CS formed in cycle 3 of the slot before
  assign point_cos_re = quarter_re * rotate_cos;
  assign point_sin_im = quarter_im * rotate_sin;
  assign point_sin_re = quarter_re * rotate_sin;
  assign point_cos_im = quarter_im * rotate_cos;

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      point_rotated_re <= 17'(point_cos_re) - 17'(point_sin_im);
      point_rotated_im <= 17'(point_sin_re) + 17'(point_cos_im);
    end
  end

  always_ff @(posedge clk) begin
    held_rotated_re <= 27'(rotate_product[0]) - 27'(rotate_product[1]);
    held_rotated_im <= 27'(rotate_product[3]) + 27'(rotate_product[2]);
  end

  assign error_full_re = 28'(point_rotated_re) * 28'sd32 - 28'(held_rotated_re);
  assign error_full_im = 28'(point_rotated_im) * 28'sd32 - 28'(held_rotated_im);
  assign error_shifted_re = error_full_re >>> 9;
  assign error_shifted_im = error_full_im >>> 9;

  always_ff @(posedge clk) begin
    if (in_cycle_one) begin
      error_re <= error_shifted_re > SAMPLE_MAX ? 16'sd32767 :
                  error_shifted_re < SAMPLE_MIN ? -16'sd32768 : 16'(error_shifted_re);
      error_im <= error_shifted_im > SAMPLE_MAX ? 16'sd32767 :
                  error_shifted_im < SAMPLE_MIN ? -16'sd32768 : 16'(error_shifted_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else if (run_start) begin
      error_valid <= 1'b0;
    end else if (in_cycle_one) begin
      error_valid <= loop_valid;
    end
  end

  // phase detector and loop filter
  assign detector_shifted = (28'(detector_product[1]) - 28'(detector_product[0])) >>> 6;

  always_ff @(posedge clk) begin
    detector <= detector_shifted > SAMPLE_MAX ? 16'sd32767 :
                detector_shifted < SAMPLE_MIN ? -16'sd32768 : 16'(detector_shifted);
  end

  // integrator at full resolution in cycle 2, phase in cycle 3
  assign integrator_next = 25'(integrator) + 25'(detector);
  assign proportional_sum = 17'(detector) + 17'(half_kp);
  assign half_kp = cfg_kp == 4'd0 ? 16'd0 : 16'd1 << (cfg_kp - 4'd1);
  assign integral_round = cfg_ki == 4'd0 ? 1'b0 : integrator[5'(cfg_ki) - 5'd1];
  assign integral_step = 16'(integrator >>> cfg_ki);

  always_ff @(posedge clk) begin
    if (in_cycle_two) begin
      proportional <= 16'(proportional_sum >>> cfg_kp);
    end
  end

  // integrator and phase clear a cycle late from copies of reset and start, as the shared clear net is
  // slow here. no slot runs in the cycle after a start.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_copy <= rst_n;
    start_copy <= run_start;
  end

  always_ff @(posedge clk) begin
    if (!reset_copy || start_copy) begin
      integrator <= 24'sd0;
      loop_theta <= 16'd0;
    end else begin
      if (loop_update && in_cycle_two) begin
        if (integrator_next > INTEGRATOR_MAX) begin
          integrator <= 24'sd8388607;
        end else if (integrator_next < INTEGRATOR_MIN) begin
          integrator <= -24'sd8388608;
        end else begin
          integrator <= 24'(integrator_next);
        end
      end
      if (loop_update && slot_end) begin
        loop_theta <= loop_theta + proportional + integral_step + 16'(integral_round);
      end
    end
  end

  // parallel-prefix adder, the derotated sample feeds the slicer in the same cycle
  function automatic logic [31:0] fast_add(input logic [31:0] x, input logic [31:0] y, input logic carry);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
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
    return (x ^ y) ^ {generate_bits[30:0], carry};
  endfunction

endmodule
