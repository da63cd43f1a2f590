module bluestem_pcc (
  input  logic        clk_core,
  input  logic        lane_i_clk,
  input  logic        lane_q_clk,
  input  logic        tx_clk,
  input  logic        ring_clk,
  input  logic        rst_core_n,
  input  logic        rst_lane_i_n,
  input  logic        rst_lane_q_n,
  input  logic        rst_tx_n,
  input  logic        rst_ring_n,
  input  logic [11:0] lane_i_data,
  input  logic        lane_i_marker,
  input  logic [11:0] lane_q_data,
  input  logic        lane_q_marker,
  input  logic [3:0]  tx_symbol,
  input  logic        tx_marker,
  input  logic        tx_valid,
  output logic [7:0]  dec_soft_i,
  output logic [7:0]  dec_soft_q,
  output logic        dec_valid,
  input  logic        dec_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // clocks
  logic clk_free;
  logic clk_dp;
  logic gate_enable;

  pcc_clock_gate free_gate (
    .clk(clk_core),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(clk_free)
  );

  pcc_clock_gate root_gate (
    .clk(clk_core),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_dp)
  );

  // reset synchronizers, one per reset and destination
  logic core_rst_n;
  logic lane_i_rst_core_n;
  logic lane_q_rst_core_n;
  logic tx_rst_core_n;
  logic ring_rst_core_n;
  logic lane_i_rst_n;
  logic core_rst_lane_i_n;
  logic lane_q_rst_n;
  logic core_rst_lane_q_n;
  logic tx_rst_n;
  logic ring_rst_n;
  logic core_rst_ring_n;

  pcc_reset_sync core_reset_core (.clk(clk_free), .rst_in_n(rst_core_n), .rst_out_n(core_rst_n));
  pcc_reset_sync lane_i_reset_core (.clk(clk_free), .rst_in_n(rst_lane_i_n), .rst_out_n(lane_i_rst_core_n));
  pcc_reset_sync lane_q_reset_core (.clk(clk_free), .rst_in_n(rst_lane_q_n), .rst_out_n(lane_q_rst_core_n));
  pcc_reset_sync tx_reset_core (.clk(clk_free), .rst_in_n(rst_tx_n), .rst_out_n(tx_rst_core_n));
  pcc_reset_sync ring_reset_core (.clk(clk_free), .rst_in_n(rst_ring_n), .rst_out_n(ring_rst_core_n));
  pcc_reset_sync lane_i_reset_lane (.clk(lane_i_clk), .rst_in_n(rst_lane_i_n), .rst_out_n(lane_i_rst_n));
  pcc_reset_sync core_reset_lane_i (.clk(lane_i_clk), .rst_in_n(rst_core_n), .rst_out_n(core_rst_lane_i_n));
  pcc_reset_sync lane_q_reset_lane (.clk(lane_q_clk), .rst_in_n(rst_lane_q_n), .rst_out_n(lane_q_rst_n));
  pcc_reset_sync core_reset_lane_q (.clk(lane_q_clk), .rst_in_n(rst_core_n), .rst_out_n(core_rst_lane_q_n));
  pcc_reset_sync tx_reset_tx (.clk(tx_clk), .rst_in_n(rst_tx_n), .rst_out_n(tx_rst_n));
  pcc_reset_sync ring_reset_ring (.clk(ring_clk), .rst_in_n(rst_ring_n), .rst_out_n(ring_rst_n));
  pcc_reset_sync core_reset_ring (.clk(ring_clk), .rst_in_n(rst_core_n), .rst_out_n(core_rst_ring_n));

  logic lanes_rst_core_n;
  logic stream_rst_core_n;
  logic any_rst_core_n;

  assign lanes_rst_core_n = lane_i_rst_core_n && lane_q_rst_core_n;
  assign stream_rst_core_n = lanes_rst_core_n && tx_rst_core_n;
  assign any_rst_core_n = stream_rst_core_n && core_rst_n && ring_rst_core_n;

  // configuration and status
  logic                    cfg_enable;
  logic                    cfg_adapt_en;
  logic                    cfg_eq_adapt_en;
  logic                    cfg_loop_en;
  logic                    cfg_trim_en;
  logic                    restart;
  logic [13:0]             cfg_ref_delay;
  logic [17:0]             cfg_step;
  logic [9:0]              cfg_mu_init;
  logic [3:0]              cfg_mu_replica;
  logic [3:0]              cfg_mu_eq;
  logic [3:0]              cfg_kp;
  logic [3:0]              cfg_ki;
  logic [3:0]              cfg_trim_gain;
  logic signed [3:0][11:0] cfg_chan_est_re;
  logic signed [3:0][11:0] cfg_chan_est_im;
  logic                    cap_arm;
  logic                    cap_read_request;
  logic [9:0]              cap_addr;
  logic [31:0]             cap_data;
  logic                    cap_busy;
  logic                    cap_done;

  // run control
  logic start_event;
  logic run_start;
  logic run_active;
  logic running;
  logic deskew_restart;

  // lanes and deskew
  logic        lane_i_valid;
  logic [11:0] lane_i_head;
  logic        lane_i_head_marker;
  logic        lane_i_pop;
  logic        lane_i_overflow;
  logic        lane_q_valid;
  logic [11:0] lane_q_head;
  logic        lane_q_head_marker;
  logic        lane_q_pop;
  logic        lane_q_overflow;
  logic        pair_valid;
  logic [11:0] pair_re;
  logic [11:0] pair_im;
  logic        pair_ready;
  logic        aligned;
  logic        skew_error;
  logic        alignment_lost;
  logic [15:0] start_index;
  logic        start_toggle;

  // reference window
  logic [3:0]  ref_symbol;
  logic        pointer_advance;
  logic        ref_filled;
  logic        range_error;
  logic        ref_error;
  logic [13:0] ref_start;
  logic [13:0] ref_dist;
  logic        ref_dist_valid;

  // datapath
  logic               slot_start;
  logic [1:0]         slot_cycle;
  logic               slot_busy;
  logic signed [13:0] y0_re;
  logic signed [13:0] y0_im;
  logic signed [13:0] y1_re;
  logic signed [13:0] y1_im;
  logic signed [11:0] trim;
  logic               res_valid;
  logic signed [15:0] res0_re;
  logic signed [15:0] res0_im;
  logic signed [15:0] res1_re;
  logic signed [15:0] res1_im;
  logic               dec_load;
  logic [3:0]         dec_index;
  logic signed [7:0]  dec_point_re;
  logic signed [7:0]  dec_point_im;
  logic [15:0]        dec_theta;
  logic signed [7:0]  dec_soft_re;
  logic signed [7:0]  dec_soft_im;
  logic signed [19:0] replica_value;
  logic               eps_valid;
  logic               eps_sample;
  logic signed [15:0] eps_re;
  logic signed [15:0] eps_im;
  logic               z_valid;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic               derotated_valid;
  logic signed [15:0] derotated_re;
  logic signed [15:0] derotated_im;
  logic [15:0]        loop_theta;
  logic               error_valid;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  // decision output
  logic        dec_overflow;
  logic [15:0] dec_drop;

  // register ring
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        ack_toggle;
  logic [31:0] ack_data;

  pcc_lane_rx lane_i (
    .lane_clk(lane_i_clk),
    .lane_rst_n(lane_i_rst_n && core_rst_lane_i_n),
    .lane_data(lane_i_data),
    .lane_marker(lane_i_marker),
    .clk(clk_free),
    .rst_n(lane_i_rst_core_n && core_rst_n),
    .pop(lane_i_pop),
    .flush(!gate_enable),
    .head_valid(lane_i_valid),
    .head_data(lane_i_head),
    .head_marker(lane_i_head_marker),
    .overflow(lane_i_overflow)
  );

  pcc_lane_rx lane_q (
    .lane_clk(lane_q_clk),
    .lane_rst_n(lane_q_rst_n && core_rst_lane_q_n),
    .lane_data(lane_q_data),
    .lane_marker(lane_q_marker),
    .clk(clk_free),
    .rst_n(lane_q_rst_core_n && core_rst_n),
    .pop(lane_q_pop),
    .flush(!gate_enable),
    .head_valid(lane_q_valid),
    .head_data(lane_q_head),
    .head_marker(lane_q_head_marker),
    .overflow(lane_q_overflow)
  );

  pcc_deskew deskew (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .restart(deskew_restart),
    .i_valid(lane_i_valid),
    .i_data(lane_i_head),
    .i_marker(lane_i_head_marker),
    .i_pop(lane_i_pop),
    .q_valid(lane_q_valid),
    .q_data(lane_q_head),
    .q_marker(lane_q_head_marker),
    .q_pop(lane_q_pop),
    .run_start(run_start),
    .run_active(run_active),
    .pair_valid(pair_valid),
    .pair_re(pair_re),
    .pair_im(pair_im),
    .pair_ready(pair_ready),
    .aligned(aligned),
    .skew_error(skew_error),
    .alignment_lost(alignment_lost),
    .start_index(start_index),
    .start_toggle(start_toggle)
  );

  pcc_ref_window ref_window (
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .tx_symbol(tx_symbol),
    .tx_marker(tx_marker),
    .tx_valid(tx_valid),
    .clk_free(clk_free),
    .free_rst_n(core_rst_n),
    .pointer_rst_n(tx_rst_core_n && core_rst_n),
    .clk_dp(clk_dp),
    .rst_n(core_rst_n),
    .cfg_ref_delay(cfg_ref_delay),
    .start_event(start_event),
    .run_start(run_start),
    .run_active(run_active),
    .slot_start(slot_start),
    .ref_symbol(ref_symbol),
    .pointer_advance(pointer_advance),
    .ref_filled(ref_filled),
    .range_error(range_error),
    .ref_error(ref_error),
    .ref_start(ref_start),
    .ref_dist(ref_dist),
    .ref_dist_valid(ref_dist_valid)
  );

  pcc_run_ctrl run_ctrl (
    .clk(clk_free),
    .rst_n(core_rst_n),
    .any_rst_n(any_rst_core_n),
    .stream_rst_n(stream_rst_core_n),
    .lane_rst_n(lanes_rst_core_n),
    .cfg_enable(cfg_enable),
    .restart(restart),
    .aligned(aligned),
    .lane_i_overflow(lane_i_overflow),
    .lane_q_overflow(lane_q_overflow),
    .ref_filled(ref_filled),
    .range_error(range_error),
    .ref_error(ref_error),
    .pointer_advance(pointer_advance),
    .slot_busy(slot_busy),
    .start_event(start_event),
    .run_start(run_start),
    .run_active(run_active),
    .gate_enable(gate_enable),
    .deskew_restart(deskew_restart),
    .running(running)
  );

  // gated datapath
  pcc_resampler resampler (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .run_active(run_active),
    .pair_valid(pair_valid),
    .pair_re(pair_re),
    .pair_im(pair_im),
    .pair_ready(pair_ready),
    .cfg_step(cfg_step),
    .cfg_mu_init(cfg_mu_init),
    .cfg_trim_en(cfg_trim_en),
    .cfg_trim_gain(cfg_trim_gain),
    .ref_dist(ref_dist),
    .ref_dist_valid(ref_dist_valid),
    .slot_start(slot_start),
    .slot_cycle(slot_cycle),
    .slot_busy(slot_busy),
    .y0_re(y0_re),
    .y0_im(y0_im),
    .y1_re(y1_re),
    .y1_im(y1_im),
    .trim(trim)
  );

  pcc_replica replica (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .slot_start(slot_start),
    .slot_busy(slot_busy),
    .slot_cycle(slot_cycle),
    .ref_symbol(ref_symbol),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_mu_replica(cfg_mu_replica),
    .dec_load(dec_load),
    .eps_valid(eps_valid),
    .eps_sample(eps_sample),
    .eps_re(eps_re),
    .eps_im(eps_im),
    .replica_value(replica_value)
  );

  pcc_residual residual (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .slot_start(slot_start),
    .slot_busy(slot_busy),
    .slot_cycle(slot_cycle),
    .y0_re(y0_re),
    .y0_im(y0_im),
    .y1_re(y1_re),
    .y1_im(y1_im),
    .replica_value(replica_value),
    .res0_re(res0_re),
    .res0_im(res0_im),
    .res1_re(res1_re),
    .res1_im(res1_im),
    .res_valid(res_valid)
  );

  pcc_remod remod (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .slot_busy(slot_busy),
    .slot_cycle(slot_cycle),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_chan_est_re(cfg_chan_est_re),
    .cfg_chan_est_im(cfg_chan_est_im),
    .loop_theta(loop_theta),
    .dec_load(dec_load),
    .dec_index(dec_index),
    .res0_re(res0_re),
    .res0_im(res0_im),
    .res1_re(res1_re),
    .res1_im(res1_im),
    .eps_valid(eps_valid),
    .eps_sample(eps_sample),
    .eps_re(eps_re),
    .eps_im(eps_im)
  );

  pcc_equalizer equalizer (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .slot_busy(slot_busy),
    .slot_cycle(slot_cycle),
    .cfg_eq_adapt_en(cfg_eq_adapt_en),
    .cfg_mu_eq(cfg_mu_eq),
    .res_valid(res_valid),
    .res0_re(res0_re),
    .res0_im(res0_im),
    .res1_re(res1_re),
    .res1_im(res1_im),
    .z_valid(z_valid),
    .z_re(z_re),
    .z_im(z_im),
    .error_valid(error_valid),
    .error_re(error_re),
    .error_im(error_im)
  );

  pcc_carrier_loop carrier_loop (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .slot_busy(slot_busy),
    .slot_cycle(slot_cycle),
    .cfg_loop_en(cfg_loop_en),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .z_valid(z_valid),
    .z_re(z_re),
    .z_im(z_im),
    .derotated_valid(derotated_valid),
    .derotated_re(derotated_re),
    .derotated_im(derotated_im),
    .loop_theta(loop_theta),
    .dec_point_re(dec_point_re),
    .dec_point_im(dec_point_im),
    .error_valid(error_valid),
    .error_re(error_re),
    .error_im(error_im)
  );

  pcc_slicer slicer (
    .clk(clk_dp),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .slot_busy(slot_busy),
    .slot_cycle(slot_cycle),
    .derotated_valid(derotated_valid),
    .derotated_re(derotated_re),
    .derotated_im(derotated_im),
    .loop_theta(loop_theta),
    .dec_load(dec_load),
    .dec_index(dec_index),
    .dec_point_re(dec_point_re),
    .dec_point_im(dec_point_im),
    .dec_theta(dec_theta),
    .dec_soft_re(dec_soft_re),
    .dec_soft_im(dec_soft_im)
  );

  pcc_capture capture (
    .clk_dp(clk_dp),
    .clk_free(clk_free),
    .rst_n(core_rst_n),
    .gate_enable(gate_enable),
    .arm(cap_arm),
    .res_valid(res_valid),
    .res0_re(res0_re),
    .res0_im(res0_im),
    .res1_re(res1_re),
    .res1_im(res1_im),
    .read_request(cap_read_request),
    .read_addr(cap_addr),
    .read_data(cap_data),
    .busy(cap_busy),
    .done(cap_done)
  );

  pcc_dec_out dec_out (
    .clk(clk_free),
    .rst_n(core_rst_n),
    .push(dec_load),
    .push_soft_re(dec_soft_re),
    .push_soft_im(dec_soft_im),
    .dec_soft_i(dec_soft_i),
    .dec_soft_q(dec_soft_q),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .overflow(dec_overflow),
    .drop_count(dec_drop)
  );

  pcc_ring_node ring_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .core_rst_n(core_rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(request_data),
    .ack_toggle(ack_toggle),
    .ack_data(ack_data)
  );

  pcc_regs regs (
    .clk(clk_free),
    .rst_n(core_rst_n),
    .handshake_rst_n(ring_rst_core_n && core_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(request_data),
    .ack_toggle(ack_toggle),
    .ack_data(ack_data),
    .cfg_enable(cfg_enable),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_eq_adapt_en(cfg_eq_adapt_en),
    .cfg_loop_en(cfg_loop_en),
    .cfg_trim_en(cfg_trim_en),
    .restart(restart),
    .cfg_ref_delay(cfg_ref_delay),
    .cfg_step(cfg_step),
    .cfg_mu_init(cfg_mu_init),
    .cfg_mu_replica(cfg_mu_replica),
    .cfg_mu_eq(cfg_mu_eq),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_trim_gain(cfg_trim_gain),
    .cfg_chan_est_re(cfg_chan_est_re),
    .cfg_chan_est_im(cfg_chan_est_im),
    .cap_arm(cap_arm),
    .cap_read_request(cap_read_request),
    .cap_addr(cap_addr),
    .aligned(aligned),
    .ref_filled(ref_filled),
    .running(running),
    .gate_open(gate_enable),
    .skew_error(skew_error),
    .alignment_lost(alignment_lost),
    .lane_i_overflow(lane_i_overflow),
    .lane_q_overflow(lane_q_overflow),
    .ref_error(ref_error),
    .dec_overflow(dec_overflow),
    .range_error(range_error),
    .ref_start(ref_start),
    .start_toggle(start_toggle),
    .start_index(start_index),
    .ref_dist(ref_dist),
    .trim(trim),
    .cap_busy(cap_busy),
    .cap_done(cap_done),
    .cap_data(cap_data),
    .dec_load(dec_load),
    .dec_drop(dec_drop)
  );

endmodule
