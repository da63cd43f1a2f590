module pcc_resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic               run_active,
  input  logic               pair_valid,
  input  logic signed [11:0] pair_re,
  input  logic signed [11:0] pair_im,
  output logic               pair_ready,
  input  logic [17:0]        cfg_step,
  input  logic [9:0]         cfg_mu_init,
  input  logic               cfg_trim_en,
  input  logic [3:0]         cfg_trim_gain,
  input  logic [13:0]        ref_dist,
  input  logic               ref_dist_valid,
  output logic               slot_start,
  output logic [1:0]         slot_cycle,
  output logic               slot_busy,
  output logic signed [13:0] y0_re,
  output logic signed [13:0] y0_im,
  output logic signed [13:0] y1_re,
  output logic signed [13:0] y1_im,
  output logic signed [11:0] trim
);

  localparam int ENTRIES = 4;
  localparam logic signed [19:0] STEP_MIN = 20'sd49152;
  localparam logic signed [19:0] STEP_MAX = 20'sd81920;

  // input window and interpolation control
  logic signed [11:0] window_re [4];
  logic signed [11:0] window_im [4];
  logic [2:0]         pending;
  logic [15:0]        fraction;
  logic [16:0]        step_effective;
  logic               output_odd;
  logic               launch;
  logic [17:0]        phase_sum;
  logic               pair_take;

  // farrow pipeline, stage k valid in cycle k after the launch
  logic [8:1]         stage_valid;
  logic signed [14:0] c3_re;
  logic signed [14:0] c3_im;
  logic signed [15:0] c2_re;
  logic signed [15:0] c2_im;
  logic signed [12:0] c1_re;
  logic signed [12:0] c1_im;
  logic signed [11:0] x0_re;
  logic signed [11:0] x0_im;
  logic signed [12:0] c1_delay_re [2];
  logic signed [12:0] c1_delay_im [2];
  logic signed [11:0] x0_delay_re [4];
  logic signed [11:0] x0_delay_im [4];
  logic [9:0]         u_launch;
  logic [9:0]         u_delay [4];
  logic [63:0]        first_terms;
  logic [63:0]        second_terms;
  logic [63:0]        third_terms;
  logic [31:0]        first_sum;
  logic [31:0]        first_carry;
  logic [31:0]        second_sum;
  logic [31:0]        second_carry;
  logic [31:0]        third_sum;
  logic [31:0]        third_carry;
  logic [31:0]        first_total;
  logic [31:0]        second_total;
  logic [31:0]        third_total;
  logic signed [16:0] t1;
  logic signed [16:0] t2;
  logic signed [13:0] y_value;

  // output buffer
  logic signed [13:0] buffer_y0_re [ENTRIES];
  logic signed [13:0] buffer_y0_im [ENTRIES];
  logic signed [13:0] buffer_y1_re [ENTRIES];
  logic signed [13:0] buffer_y1_im [ENTRIES];
  logic [2:0]         symbols_filled;
  logic               symbol_stored;
  logic               begin_ready_next;
  logic               begin_ready;
  logic               begin_ready_y0;
  logic               begin_ready_y1;
  logic [2:0]         entries_reserved;
  logic [1:0]         write_entry;
  logic               write_odd;
  logic [1:0]         read_entry;
  logic               slot_begin;
  logic               slot_end;

  // late clear
  logic               reset_copy;
  logic               start_copy;
  logic               late_clear;

  // trim
  logic [9:0]         symbol_count;
  logic               trim_due;
  logic [2:0]         trim_stage;
  logic [13:0]        distance_start;
  logic               distance_start_valid;
  logic [13:0]        distance_latest;
  logic signed [14:0] distance_error;
  logic signed [18:0] trim_product;
  logic signed [11:0] trim_integral;
  logic signed [19:0] integral_next;
  logic signed [22:0] trim_next;
  logic signed [19:0] step_sum;

  // the pipeline, the output buffer and the trim count clear a cycle late from copies of reset and start,
  // as the shared clear net is slow here. pending holds off a launch and the gated ready flag a slot
  // until the clear has taken effect.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_copy <= rst_n;
    start_copy <= run_start;
  end

  assign late_clear = !reset_copy || start_copy;

  // window fill and launch
  assign pair_ready = run_active && !start_copy && pending != 3'd0;
  assign pair_take = pair_valid && pair_ready;
  assign launch = run_active && !start_copy && pending == 3'd0 && !stage_valid[1] &&
                  (output_odd || entries_reserved < 3'(ENTRIES));
  assign phase_sum = {2'b00, fraction} + {1'b0, step_effective};

  // the window state loads in the cycle after a start, while ready and launch are held off
  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      pending <= 3'd0;
      fraction <= 16'd0;
      output_odd <= 1'b0;
    end else if (start_copy) begin
      pending <= 3'd4;
      fraction <= {cfg_mu_init, 6'd0};
      output_odd <= 1'b0;
    end else if (launch) begin
      pending <= {1'b0, phase_sum[17:16]};
      fraction <= phase_sum[15:0];
      output_odd <= !output_odd;
    end else if (pair_take) begin
      pending <= pending - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      for (int index = 0; index < 3; index++) begin
        window_re[index] <= window_re[index + 1];
        window_im[index] <= window_im[index + 1];
      end
      window_re[3] <= pair_re;
      window_im[3] <= pair_im;
    end
  end

  // catmull-rom coefficients
  // the window cannot move in the launch cycle or the one after, so these registers need no enable
  always_ff @(posedge clk) begin
    c1_re <= 13'(window_re[2]) - 13'(window_re[0]);
    c1_im <= 13'(window_im[2]) - 13'(window_im[0]);
    c2_re <= 16'(window_re[0]) * 16'sd2 - 16'(window_re[1]) * 16'sd5 +
             16'(window_re[2]) * 16'sd4 - 16'(window_re[3]);
    c2_im <= 16'(window_im[0]) * 16'sd2 - 16'(window_im[1]) * 16'sd5 +
             16'(window_im[2]) * 16'sd4 - 16'(window_im[3]);
    c3_re <= 15'(window_re[3]) - 15'(window_re[0]) + (15'(window_re[1]) - 15'(window_re[2])) * 15'sd3;
    c3_im <= 15'(window_im[3]) - 15'(window_im[0]) + (15'(window_im[1]) - 15'(window_im[2])) * 15'sd3;
    x0_re <= window_re[1];
    x0_im <= window_im[1];
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      u_launch <= fraction[15:6];
    end
  end

  // delay lines for the later multiplies
  always_ff @(posedge clk) begin
    c1_delay_re[0] <= c1_re;
    c1_delay_im[0] <= c1_im;
    c1_delay_re[1] <= c1_delay_re[0];
    c1_delay_im[1] <= c1_delay_im[0];
    x0_delay_re[0] <= x0_re;
    x0_delay_im[0] <= x0_im;
    u_delay[0] <= u_launch;
    for (int index = 1; index < 4; index++) begin
      x0_delay_re[index] <= x0_delay_re[index - 1];
      x0_delay_im[index] <= x0_delay_im[index - 1];
      u_delay[index] <= u_delay[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (late_clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], launch};
    end
  end

  // three multiplies, each taking the real part and then the imaginary part
  // each is reduced to carry-save form in one cycle and added in the next
  assign first_terms = product_terms(18'(stage_valid[1] ? c3_re : c3_im), {2'b00, u_launch},
                                     32'(stage_valid[1] ? c2_re : c2_im) <<< 10);
  assign second_terms = product_terms(18'(t1), {2'b00, u_delay[1]},
                                      32'(stage_valid[3] ? c1_delay_re[1] : c1_delay_im[1]) <<< 10);
  assign third_terms = product_terms(18'(t2), {2'b00, u_delay[3]},
                                     32'(stage_valid[5] ? x0_delay_re[3] : x0_delay_im[3]) <<< 11);

  always_ff @(posedge clk) begin
    {first_sum, first_carry} <= first_terms;
    {second_sum, second_carry} <= second_terms;
    {third_sum, third_carry} <= third_terms;
  end

  assign first_total = first_sum + first_carry;
  assign second_total = second_sum + second_carry;
  assign third_total = third_sum + third_carry;

  always_ff @(posedge clk) begin
    t1 <= 17'(first_total[31:10]);
    t2 <= 17'(second_total[31:10]);
    y_value <= 14'(third_total[31:10]);
  end

  // output buffer, one entry per symbol
  always_ff @(posedge clk) begin
    if (stage_valid[7] && !write_odd) begin
      buffer_y0_re[write_entry] <= y_value;
    end
    if (stage_valid[8] && !write_odd) begin
      buffer_y0_im[write_entry] <= y_value;
    end
    if (stage_valid[7] && write_odd) begin
      buffer_y1_re[write_entry] <= y_value;
    end
    if (stage_valid[8] && write_odd) begin
      buffer_y1_im[write_entry] <= y_value;
    end
  end

  // a slot can begin when the previous one ends and a symbol is stored, known a cycle ahead.
  // the ready flag is kept in three copies to split the load of the enables below.
  assign slot_end = slot_busy && slot_cycle == 2'd3;
  assign symbol_stored = stage_valid[8] && write_odd;
  assign begin_ready_next = !late_clear && !slot_begin && (!slot_busy || slot_cycle[1]) &&
                            (symbols_filled != 3'd0 || symbol_stored);
  assign slot_begin = run_active && begin_ready;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      begin_ready <= 1'b0;
    end else begin
      begin_ready <= begin_ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      begin_ready_y0 <= 1'b0;
    end else begin
      begin_ready_y0 <= begin_ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      begin_ready_y1 <= 1'b0;
    end else begin
      begin_ready_y1 <= begin_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (late_clear) begin
      symbols_filled <= 3'd0;
      entries_reserved <= 3'd0;
      write_entry <= 2'd0;
      write_odd <= 1'b0;
      read_entry <= 2'd0;
    end else begin
      if (stage_valid[8]) begin
        write_odd <= !write_odd;
        if (write_odd) begin
          write_entry <= write_entry + 2'd1;
        end
      end

      if (symbol_stored && !slot_begin) begin
        symbols_filled <= symbols_filled + 3'd1;
      end else if (!symbol_stored && slot_begin) begin
        symbols_filled <= symbols_filled - 3'd1;
      end

      if (slot_begin) begin
        read_entry <= read_entry + 2'd1;
      end

      if (launch && !output_odd && !slot_begin) begin
        entries_reserved <= entries_reserved + 3'd1;
      end else if (!(launch && !output_odd) && slot_begin) begin
        entries_reserved <= entries_reserved - 3'd1;
      end
    end
  end

  // the slot's samples leave from registers
  always_ff @(posedge clk) begin
    if (run_active && begin_ready_y0) begin
      y0_re <= buffer_y0_re[read_entry];
      y0_im <= buffer_y0_im[read_entry];
    end
    if (run_active && begin_ready_y1) begin
      y1_re <= buffer_y1_re[read_entry];
      y1_im <= buffer_y1_im[read_entry];
    end
  end

  // slot timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_cycle <= 2'd0;
      slot_start <= 1'b0;
    end else if (run_start) begin
      slot_busy <= 1'b0;
      slot_cycle <= 2'd0;
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_begin;
      if (slot_begin) begin
        slot_busy <= 1'b1;
        slot_cycle <= 2'd0;
      end else if (slot_busy) begin
        slot_busy <= !slot_end;
        slot_cycle <= slot_cycle + 2'd1;
      end
    end
  end

  // distance at the first measurement of the run, and the latest
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      distance_start_valid <= 1'b0;
    end else if (ref_dist_valid) begin
      distance_start_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_dist_valid) begin
      distance_latest <= ref_dist;
      if (!distance_start_valid) begin
        distance_start <= ref_dist;
      end
    end
  end

  // trim loop, once every 1024 symbols
  always_ff @(posedge clk) begin
    if (late_clear) begin
      symbol_count <= 10'd0;
      trim_due <= 1'b0;
      trim_stage <= 3'd0;
    end else begin
      if (slot_end) begin
        symbol_count <= symbol_count + 10'd1;
      end
      trim_due <= slot_end && symbol_count == 10'd1023 && cfg_trim_en && distance_start_valid;
      trim_stage <= {trim_stage[1:0], trim_due};
    end
  end

  always_ff @(posedge clk) begin
    if (trim_due) begin
      distance_error <= 15'(distance_latest) - 15'(distance_start);
    end
    if (trim_stage[0]) begin
      trim_product <= distance_error * $signed({1'b0, cfg_trim_gain});
    end
  end

  assign integral_next = 20'(trim_integral) - 20'(trim_product);
  assign trim_next = 23'(trim_integral) - 23'(trim_product) * 23'sd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_integral <= 12'sd0;
      trim <= 12'sd0;
    end else begin
      if (trim_stage[1]) begin
        trim_integral <= integral_next > 20'sd2047 ? 12'sd2047 :
                         integral_next < -20'sd2048 ? -12'sd2048 : 12'(integral_next);
      end
      if (trim_stage[2]) begin
        trim <= trim_next > 23'sd2047 ? 12'sd2047 :
                trim_next < -23'sd2048 ? -12'sd2048 : 12'(trim_next);
      end
    end
  end

  // effective step, clamped
  assign step_sum = $signed({2'b00, cfg_step}) + 20'(trim);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_effective <= 17'd65536;
    end else if (step_sum < STEP_MIN) begin
      step_effective <= 17'(STEP_MIN);
    end else if (step_sum > STEP_MAX) begin
      step_effective <= 17'(STEP_MAX);
    end else begin
      step_effective <= 17'(step_sum);
    end
  end

  // radix-4 booth rows of a b plus an addend, reduced to a sum and a carry word
  function automatic logic [63:0] product_terms(input logic signed [17:0] a, input logic signed [11:0] b,
                                                input logic [31:0] addend);
    logic [31:0] rows [6];
    logic [31:0] negate;
    logic [31:0] sum [6];
    logic [31:0] carry [6];
    logic [2:0] digit;
    logic [31:0] multiple;
    negate = '0;
    for (int index = 0; index < 6; index++) begin
      digit = {b[2 * index + 1], b[2 * index], index == 0 ? 1'b0 : b[2 * index - 1]};
      case (digit)
        3'b001, 3'b010: multiple = 32'(a);
        3'b011: multiple = 32'(a) << 1;
        3'b100: multiple = ~(32'(a) << 1);
        3'b101, 3'b110: multiple = ~32'(a);
        default: multiple = '0;
      endcase
      rows[index] = multiple << (2 * index);
      negate[2 * index] = digit[2] && digit != 3'b111;
    end
    {sum[0], carry[0]} = compress(rows[0], rows[1], rows[2]);
    {sum[1], carry[1]} = compress(rows[3], rows[4], rows[5]);
    {sum[2], carry[2]} = compress(sum[0], carry[0], sum[1]);
    {sum[3], carry[3]} = compress(carry[1], negate, addend);
    {sum[4], carry[4]} = compress(sum[2], carry[2], sum[3]);
    {sum[5], carry[5]} = compress(sum[4], carry[4], carry[3]);
    return {sum[5], carry[5]};
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
