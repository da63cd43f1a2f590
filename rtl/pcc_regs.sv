module pcc_regs (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    handshake_rst_n,
  input  logic                    request_toggle,
  input  logic                    request_write,
  input  logic [7:0]              request_addr,
  input  logic [31:0]             request_data,
  output logic                    ack_toggle,
  output logic [31:0]             ack_data,
  output logic                    cfg_enable,
  output logic                    cfg_adapt_en,
  output logic                    cfg_eq_adapt_en,
  output logic                    cfg_loop_en,
  output logic                    cfg_trim_en,
  output logic                    restart,
  output logic [13:0]             cfg_ref_delay,
  output logic [17:0]             cfg_step,
  output logic [9:0]              cfg_mu_init,
  output logic [3:0]              cfg_mu_replica,
  output logic [3:0]              cfg_mu_eq,
  output logic [3:0]              cfg_kp,
  output logic [3:0]              cfg_ki,
  output logic [3:0]              cfg_trim_gain,
  output logic signed [3:0][11:0] cfg_chan_est_re,
  output logic signed [3:0][11:0] cfg_chan_est_im,
  output logic                    cap_arm,
  output logic                    cap_read_request,
  output logic [9:0]              cap_addr,
  input  logic                    aligned,
  input  logic                    ref_filled,
  input  logic                    running,
  input  logic                    gate_open,
  input  logic                    skew_error,
  input  logic                    alignment_lost,
  input  logic                    lane_i_overflow,
  input  logic                    lane_q_overflow,
  input  logic                    ref_error,
  input  logic                    dec_overflow,
  input  logic                    range_error,
  input  logic [13:0]             ref_start,
  input  logic                    start_toggle,
  input  logic [15:0]             start_index,
  input  logic [13:0]             ref_dist,
  input  logic [11:0]             trim,
  input  logic                    cap_busy,
  input  logic                    cap_done,
  input  logic [31:0]             cap_data,
  input  logic                    dec_load,
  input  logic [15:0]             dec_drop
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FLAGS = 8'h03;
  localparam logic [7:0] ADDR_REF_DELAY = 8'h04;
  localparam logic [7:0] ADDR_REF_START = 8'h05;
  localparam logic [7:0] ADDR_START_INDEX = 8'h06;
  localparam logic [7:0] ADDR_REF_DIST = 8'h07;
  localparam logic [7:0] ADDR_STEP = 8'h08;
  localparam logic [7:0] ADDR_MU_INIT = 8'h09;
  localparam logic [7:0] ADDR_GAINS = 8'h0A;
  localparam logic [7:0] ADDR_TRIM = 8'h0B;
  localparam logic [7:0] ADDR_CHAN_EST0 = 8'h0C;
  localparam logic [7:0] ADDR_CHAN_EST1 = 8'h0D;
  localparam logic [7:0] ADDR_CHAN_EST2 = 8'h0E;
  localparam logic [7:0] ADDR_CHAN_EST3 = 8'h0F;
  localparam logic [7:0] ADDR_CAP_CTRL = 8'h10;
  localparam logic [7:0] ADDR_CAP_ADDR = 8'h11;
  localparam logic [7:0] ADDR_CAP_DATA = 8'h12;
  localparam logic [7:0] ADDR_DEC_COUNT = 8'h13;
  localparam logic [7:0] ADDR_DEC_DROP = 8'h14;

  // request crossing
  logic request_sync;
  logic take;
  logic write_access;

  pcc_sync request_crossing (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  assign take = request_sync != ack_toggle;
  assign write_access = take && request_write;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (take) begin
      ack_toggle <= request_sync;
    end
  end

  // register file
  logic [6:0]  flags;
  logic [6:0]  flag_set;
  logic [6:0]  flag_clear;
  logic [15:0] run_count;
  logic [31:0] dec_count;
  logic [19:0] gains;

  assign flag_set = {range_error, dec_overflow, ref_error, lane_q_overflow, lane_i_overflow, alignment_lost,
                     skew_error};
  assign flag_clear = write_access && request_addr == ADDR_FLAGS ? request_data[6:0] : 7'd0;
  assign {cfg_trim_gain, cfg_ki, cfg_kp, cfg_mu_eq, cfg_mu_replica} = gains;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_adapt_en <= 1'b0;
      cfg_eq_adapt_en <= 1'b0;
      cfg_loop_en <= 1'b0;
      cfg_trim_en <= 1'b0;
      restart <= 1'b0;
      cfg_ref_delay <= 14'd64;
      cfg_step <= 18'd65536;
      cfg_mu_init <= '0;
      gains <= 20'h1C224;
      cfg_chan_est_re <= '0;
      cfg_chan_est_im <= '0;
      cap_arm <= 1'b0;
      cap_read_request <= 1'b0;
      cap_addr <= '0;
      flags <= '0;
    end else begin
      restart <= write_access && request_addr == ADDR_CTRL && request_data[8];
      cap_arm <= write_access && request_addr == ADDR_CAP_CTRL && request_data[0];
      cap_read_request <= write_access && request_addr == ADDR_CAP_ADDR;
      // setting wins over a clear in the same cycle
      flags <= (flags & ~flag_clear) | flag_set;
      if (write_access) begin
        case (request_addr)
          ADDR_CTRL: begin
            cfg_enable <= request_data[0];
            cfg_adapt_en <= request_data[1];
            cfg_eq_adapt_en <= request_data[2];
            cfg_loop_en <= request_data[3];
            cfg_trim_en <= request_data[4];
          end
          ADDR_REF_DELAY: cfg_ref_delay <= request_data[13:0];
          ADDR_STEP: cfg_step <= request_data[17:0];
          ADDR_MU_INIT: cfg_mu_init <= request_data[9:0];
          ADDR_GAINS: gains <= request_data[19:0];
          ADDR_CHAN_EST0: {cfg_chan_est_re[0], cfg_chan_est_im[0]} <= {request_data[27:16], request_data[11:0]};
          ADDR_CHAN_EST1: {cfg_chan_est_re[1], cfg_chan_est_im[1]} <= {request_data[27:16], request_data[11:0]};
          ADDR_CHAN_EST2: {cfg_chan_est_re[2], cfg_chan_est_im[2]} <= {request_data[27:16], request_data[11:0]};
          ADDR_CHAN_EST3: {cfg_chan_est_re[3], cfg_chan_est_im[3]} <= {request_data[27:16], request_data[11:0]};
          ADDR_CAP_ADDR: cap_addr <= request_data[9:0];
          default: ;
        endcase
      end
    end
  end

  // counters
  logic dec_count_low_full;
  logic start_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count <= '0;
      start_seen <= 1'b0;
      dec_count <= '0;
      dec_count_low_full <= 1'b0;
    end else begin
      // A run is counted once its start index is loaded, so that a read never pairs the new count
      // with the last run's index. The index comes from the gated branch as a toggle, which a
      // closed gate holds without effect.
      start_seen <= start_toggle;
      if (start_toggle != start_seen) begin
        run_count <= run_count + 16'd1;
      end
      // the upper half takes its carry from a flag registered with the lower half, to split the 32-bit carry chain
      if (dec_load) begin
        dec_count[15:0] <= dec_count[15:0] + 16'd1;
        dec_count_low_full <= dec_count[15:0] == 16'hFFFE;
        if (dec_count_low_full) begin
          dec_count[31:16] <= dec_count[31:16] + 16'd1;
        end
      end
    end
  end

  // read data, held for the ring node until the next access
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_ID: read_value = pcc_pkg::BLOCK_ID;
      ADDR_CTRL: read_value = {27'd0, cfg_trim_en, cfg_loop_en, cfg_eq_adapt_en, cfg_adapt_en, cfg_enable};
      ADDR_STATUS: read_value = {28'd0, gate_open, running, ref_filled, aligned};
      ADDR_FLAGS: read_value = {25'd0, flags};
      ADDR_REF_DELAY: read_value = {18'd0, cfg_ref_delay};
      ADDR_REF_START: read_value = {18'd0, ref_start};
      ADDR_START_INDEX: read_value = {run_count, start_index};
      ADDR_REF_DIST: read_value = {18'd0, ref_dist};
      ADDR_STEP: read_value = {14'd0, cfg_step};
      ADDR_MU_INIT: read_value = {22'd0, cfg_mu_init};
      ADDR_GAINS: read_value = {12'd0, gains};
      ADDR_TRIM: read_value = {20'd0, trim};
      ADDR_CHAN_EST0: read_value = {4'd0, cfg_chan_est_re[0], 4'd0, cfg_chan_est_im[0]};
      ADDR_CHAN_EST1: read_value = {4'd0, cfg_chan_est_re[1], 4'd0, cfg_chan_est_im[1]};
      ADDR_CHAN_EST2: read_value = {4'd0, cfg_chan_est_re[2], 4'd0, cfg_chan_est_im[2]};
      ADDR_CHAN_EST3: read_value = {4'd0, cfg_chan_est_re[3], 4'd0, cfg_chan_est_im[3]};
      ADDR_CAP_CTRL: read_value = {29'd0, cap_done, cap_busy, 1'b0};
      ADDR_CAP_ADDR: read_value = {22'd0, cap_addr};
      ADDR_CAP_DATA: read_value = cap_data;
      ADDR_DEC_COUNT: read_value = dec_count;
      ADDR_DEC_DROP: read_value = {16'd0, dec_drop};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take && !request_write) begin
      ack_data <= read_value;
    end
  end

endmodule
