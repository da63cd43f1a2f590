module pcc_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic               slot_busy,
  input  logic [1:0]         slot_cycle,
  input  logic               derotated_valid,
  input  logic signed [15:0] derotated_re,
  input  logic signed [15:0] derotated_im,
  input  logic [15:0]        loop_theta,
  output logic               dec_load,
  output logic [3:0]         dec_index,
  output logic signed [7:0]  dec_point_re,
  output logic signed [7:0]  dec_point_im,
  output logic [15:0]        dec_theta,
  output logic signed [7:0]  dec_soft_re,
  output logic signed [7:0]  dec_soft_im
);

  localparam logic [15:0] RING_LIMIT = 16'd592;
  localparam logic [20:0] RING_THRESHOLD = 21'd350464;

  // first stage, cycle 2
  logic               reset_copy;
  logic               start_copy;
  logic               stage_valid;
  logic               negative_x;
  logic               negative_y;
  logic [15:0]        magnitude_x;
  logic [15:0]        magnitude_y;
  logic [15:0]        sector_x;
  logic [15:0]        sector_y;
  logic signed [7:0]  soft_re;
  logic signed [7:0]  soft_im;
  logic signed [11:0] coarse_re;
  logic signed [11:0] coarse_im;

  // second stage, cycle 3
  logic [19:0]        square_x;
  logic [19:0]        square_y;
  logic               outer;
  logic signed [21:0] ring_margin;
  logic signed [26:0] inner_margin;
  logic signed [26:0] outer_margin;
  logic [1:0]         sector;
  logic [3:0]         index;

  assign coarse_re = 12'(derotated_re >>> 4);
  assign coarse_im = 12'(derotated_im >>> 4);

  // reset and start clear the valid bit a cycle late from copies of their own, as the shared clear net
  // is slow here. no slot can begin in the cycle after a start.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_copy <= rst_n;
    start_copy <= run_start;
  end

  always_ff @(posedge clk) begin
    if (!reset_copy || start_copy) begin
      stage_valid <= 1'b0;
    end else if (slot_busy && slot_cycle == 2'd2) begin
      stage_valid <= derotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (derotated_valid) begin
      negative_x <= derotated_re[15];
      negative_y <= derotated_im[15];
      magnitude_x <= derotated_re[15] ? 16'(-derotated_re) : 16'(derotated_re);
      magnitude_y <= derotated_im[15] ? 16'(-derotated_im) : 16'(derotated_im);
      soft_re <= coarse_re > 12'sd127 ? 8'sd127 : coarse_re < -12'sd128 ? -8'sd128 : 8'(coarse_re);
      soft_im <= coarse_im > 12'sd127 ? 8'sd127 : coarse_im < -12'sd128 ? -8'sd128 : 8'(coarse_im);
    end
  end

  // second copy of the magnitudes for the sector products, to halve the load on the first
  (* keep *)
  always_ff @(posedge clk) begin
    if (derotated_valid) begin
      sector_x <= derotated_re[15] ? 16'(-derotated_re) : 16'(derotated_re);
      sector_y <= derotated_im[15] ? 16'(-derotated_im) : 16'(derotated_im);
    end
  end

  // ring, with 10-bit squares since a part above 592 is outer in any case. each comparison is the sign
  // of one sum, so synthesis builds a single adder tree for it.
  assign square_x = magnitude_x[9:0] * magnitude_x[9:0];
  assign square_y = magnitude_y[9:0] * magnitude_y[9:0];
  assign ring_margin = 22'(RING_THRESHOLD) - 22'(square_x) - 22'(square_y);
  assign outer = magnitude_x > RING_LIMIT || magnitude_y > RING_LIMIT || ring_margin[21];

  // outer sector against 1024 tan 30 and 1024 tan 60 degrees
  assign inner_margin = 27'({sector_y, 10'd0}) - 27'(sector_x * 27'd591);
  assign outer_margin = 27'({sector_y, 10'd0}) - 27'(sector_x * 27'd1774);
  assign sector = inner_margin[26] ? 2'd0 : outer_margin[26] ? 2'd1 : 2'd2;

  always_comb begin
    case ({outer, negative_x, negative_y})
      3'b000: index = 4'd0;
      3'b010: index = 4'd1;
      3'b011: index = 4'd2;
      3'b001: index = 4'd3;
      3'b100: index = 4'd4 + {2'd0, sector};
      3'b110: index = 4'd9 - {2'd0, sector};
      3'b111: index = 4'd10 + {2'd0, sector};
      default: index = 4'd15 - {2'd0, sector};
    endcase
  end

  // decision register, loads at the end of cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_load <= 1'b0;
    end else begin
      dec_load <= stage_valid && slot_busy && slot_cycle == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && slot_busy && slot_cycle == 2'd3) begin
      dec_index <= index;
      dec_point_re <= pcc_pkg::point_re(index);
      dec_point_im <= pcc_pkg::point_im(index);
      dec_theta <= loop_theta;
      dec_soft_re <= soft_re;
      dec_soft_im <= soft_im;
    end
  end

endmodule
