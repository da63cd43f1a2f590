module pcc_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        i_valid,
  input  logic [11:0] i_data,
  input  logic        i_marker,
  output logic        i_pop,
  input  logic        q_valid,
  input  logic [11:0] q_data,
  input  logic        q_marker,
  output logic        q_pop,
  input  logic        run_start,
  input  logic        run_active,
  output logic        pair_valid,
  output logic [11:0] pair_re,
  output logic [11:0] pair_im,
  input  logic        pair_ready,
  output logic        aligned,
  output logic        skew_error,
  output logic        alignment_lost,
  output logic [15:0] start_index,
  output logic        start_toggle
);

  localparam logic [3:0] SKEW_LIMIT = 4'd8;

  logic        i_held;
  logic        q_held;
  logic        other_discard;
  logic        skew_exceeded;
  logic [3:0]  skew_count;
  logic        both_valid;
  logic        markers_differ;
  logic        pair_present;
  logic        pair_pop;
  logic        index_pending;
  logic [15:0] pair_count;
  logic [15:0] head_index;

  assign i_held = i_valid && i_marker;
  assign q_held = q_valid && q_marker;
  assign both_valid = i_valid && q_valid;
  assign markers_differ = i_marker != q_marker;
  assign pair_present = aligned && both_valid && !markers_differ;

  // search: discards from the lane behind the first held marker are counted
  assign other_discard = (i_held && !q_held && q_valid) || (q_held && !i_held && i_valid);
  assign skew_exceeded = other_discard && skew_count == SKEW_LIMIT;

  // pairs move to the resampler during a run and are discarded outside one
  assign pair_valid = pair_present && run_active;
  assign pair_pop = pair_present && (run_active ? pair_ready : !run_start);
  assign pair_re = i_data;
  assign pair_im = q_data;

  always_comb begin
    i_pop = 1'b0;
    q_pop = 1'b0;
    if (restart) begin
      i_pop = i_valid;
      q_pop = q_valid;
    end else if (aligned) begin
      i_pop = pair_pop;
      q_pop = pair_pop;
    end else if (i_held && q_held) begin
      i_pop = 1'b0;
      q_pop = 1'b0;
    end else if (i_held) begin
      q_pop = q_valid;
      i_pop = skew_exceeded;
    end else if (q_held) begin
      i_pop = i_valid;
      q_pop = skew_exceeded;
    end else begin
      i_pop = i_valid;
      q_pop = q_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      skew_count <= '0;
      skew_error <= 1'b0;
      alignment_lost <= 1'b0;
    end else begin
      skew_error <= 1'b0;
      alignment_lost <= 1'b0;
      if (restart) begin
        aligned <= 1'b0;
        skew_count <= '0;
      end else if (aligned) begin
        if (both_valid && markers_differ) begin
          aligned <= 1'b0;
          alignment_lost <= 1'b1;
        end
      end else if (i_held && q_held) begin
        aligned <= 1'b1;
        skew_count <= '0;
      end else if (skew_exceeded) begin
        skew_error <= 1'b1;
        skew_count <= '0;
      end else if (other_discard) begin
        skew_count <= skew_count + 4'd1;
      end else if (!i_held && !q_held) begin
        skew_count <= '0;
      end
    end
  end

  // pairs since the last marker pair, held at the maximum
  assign head_index = i_marker ? 16'd0 : (pair_count == 16'hFFFF ? pair_count : pair_count + 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
      index_pending <= 1'b0;
      start_index <= '0;
      start_toggle <= 1'b0;
    end else begin
      if (pair_pop) begin
        pair_count <= head_index;
      end
      if (run_start) begin
        index_pending <= 1'b1;
      end else if (pair_valid && pair_ready && index_pending) begin
        index_pending <= 1'b0;
        start_index <= head_index;
        start_toggle <= !start_toggle;
      end
    end
  end

endmodule
