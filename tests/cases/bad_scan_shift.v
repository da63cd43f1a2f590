// chains 5 and 6 cross at their third flop, and the link into the third flop of chain 17 skips the second
module bluestem_pcc (clk_core,
    dec_ready,
    lane_i_data,
    lane_i_clk,
    lane_i_marker,
    lane_q_data,
    lane_q_clk,
    lane_q_marker,
    ring_clk,
    ring_in_data,
    ring_in_frame,
    rst_core_n,
    rst_lane_i_n,
    rst_lane_q_n,
    rst_ring_n,
    rst_tx_n,
    scan_en,
    scan_in,
    tx_clk,
    tx_marker,
    tx_symbol,
    tx_valid,
    dec_soft_i,
    dec_soft_q,
    dec_valid,
    ring_out_data,
    ring_out_frame,
    scan_out);
 input clk_core;
 input dec_ready;
 input [11:0] lane_i_data;
 input lane_i_clk;
 input lane_i_marker;
 input [11:0] lane_q_data;
 input lane_q_clk;
 input lane_q_marker;
 input ring_clk;
 input [7:0] ring_in_data;
 input ring_in_frame;
 input rst_core_n;
 input rst_lane_i_n;
 input rst_lane_q_n;
 input rst_ring_n;
 input rst_tx_n;
 input scan_en;
 input [17:0] scan_in;
 input tx_clk;
 input tx_marker;
 input [3:0] tx_symbol;
 input tx_valid;
 output [7:0] dec_soft_i;
 output [7:0] dec_soft_q;
 output dec_valid;
 output [7:0] ring_out_data;
 output ring_out_frame;
 output [17:0] scan_out;

 wire high;
 wire low;
 wire core_buffered;
 wire core_gated;
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_buf_4 clock_buffer (.A(clk_core), .X(core_buffered));
 sg13g2_slgcp_1 clock_gate (.CLK(core_buffered), .GATE(low), .SCE(scan_en), .GCLK(core_gated));
 assign dec_soft_i[0] = low;
 assign dec_soft_i[1] = low;
 assign dec_soft_i[2] = low;
 assign dec_soft_i[3] = low;
 assign dec_soft_i[4] = low;
 assign dec_soft_i[5] = low;
 assign dec_soft_i[6] = low;
 assign dec_soft_i[7] = low;
 assign dec_soft_q[0] = low;
 assign dec_soft_q[1] = low;
 assign dec_soft_q[2] = low;
 assign dec_soft_q[3] = low;
 assign dec_soft_q[4] = low;
 assign dec_soft_q[5] = low;
 assign dec_soft_q[6] = low;
 assign dec_soft_q[7] = low;
 assign dec_valid = low;
 assign ring_out_data[0] = low;
 assign ring_out_data[1] = low;
 assign ring_out_data[2] = low;
 assign ring_out_data[3] = low;
 assign ring_out_data[4] = low;
 assign ring_out_data[5] = low;
 assign ring_out_data[6] = low;
 assign ring_out_data[7] = low;
 assign ring_out_frame = low;
 wire \chain_0.q[0] ;
 wire \chain_0.q[1] ;
 wire \chain_0.q[2] ;
 wire \chain_0.q[3] ;
 wire \chain_1.q[0] ;
 wire \chain_1.q[1] ;
 wire \chain_1.q[2] ;
 wire \chain_1.q[3] ;
 wire \chain_2.q[0] ;
 wire \chain_2.q[1] ;
 wire \chain_2.q[2] ;
 wire \chain_2.q[3] ;
 wire \chain_3.q[0] ;
 wire \chain_3.q[1] ;
 wire \chain_3.q[2] ;
 wire \chain_3.q[3] ;
 wire \chain_4.q[0] ;
 wire \chain_4.q[1] ;
 wire \chain_4.q[2] ;
 wire \chain_4.q[3] ;
 wire \chain_5.q[0] ;
 wire \chain_5.q[1] ;
 wire \chain_5.q[2] ;
 wire \chain_5.q[3] ;
 wire \chain_6.q[0] ;
 wire \chain_6.q[1] ;
 wire \chain_6.q[2] ;
 wire \chain_6.q[3] ;
 wire \chain_7.q[0] ;
 wire \chain_7.q[1] ;
 wire \chain_7.q[2] ;
 wire \chain_7.q[3] ;
 wire \chain_8.q[0] ;
 wire \chain_8.q[1] ;
 wire \chain_8.q[2] ;
 wire \chain_8.q[3] ;
 wire \chain_9.q[0] ;
 wire \chain_9.q[1] ;
 wire \chain_9.q[2] ;
 wire \chain_9.q[3] ;
 wire \chain_10.q[0] ;
 wire \chain_10.q[1] ;
 wire \chain_10.q[2] ;
 wire \chain_10.q[3] ;
 wire \chain_11.q[0] ;
 wire \chain_11.q[1] ;
 wire \chain_11.q[2] ;
 wire \chain_11.q[3] ;
 wire \chain_12.q[0] ;
 wire \chain_12.q[1] ;
 wire \chain_12.q[2] ;
 wire \chain_12.q[3] ;
 wire \chain_13.q[0] ;
 wire \chain_13.q[1] ;
 wire \chain_13.q[2] ;
 wire \chain_13.q[3] ;
 wire \chain_14.q[0] ;
 wire \chain_14.q[1] ;
 wire \chain_14.q[2] ;
 wire \chain_14.q[3] ;
 wire \chain_15.q[0] ;
 wire \chain_15.q[1] ;
 wire \chain_15.q[2] ;
 wire \chain_15.q[3] ;
 wire \chain_16.q[0] ;
 wire \chain_16.q[1] ;
 wire \chain_16.q[2] ;
 wire \chain_16.q[3] ;
 wire \chain_17.q[0] ;
 wire \chain_17.q[1] ;
 wire \chain_17.q[2] ;
 wire \chain_17.q[3] ;
 sg13g2_sdfrbpq_1 \chain_0.flop[0]  (.CLK(lane_i_clk), .D(low), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(\chain_0.q[0] ));
 sg13g2_sdfrbpq_1 \chain_0.flop[1]  (.CLK(lane_i_clk), .D(low), .RESET_B(high), .SCD(\chain_0.q[0] ), .SCE(scan_en), .Q(\chain_0.q[1] ));
 sg13g2_sdfrbpq_1 \chain_0.flop[2]  (.CLK(lane_i_clk), .D(low), .RESET_B(high), .SCD(\chain_0.q[1] ), .SCE(scan_en), .Q(\chain_0.q[2] ));
 sg13g2_sdfrbpq_1 \chain_0.flop[3]  (.CLK(lane_i_clk), .D(low), .RESET_B(high), .SCD(\chain_0.q[2] ), .SCE(scan_en), .Q(\chain_0.q[3] ));
 assign scan_out[0] = \chain_0.q[3] ;
 sg13g2_sdfrbpq_1 \chain_1.flop[0]  (.CLK(lane_q_clk), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(\chain_1.q[0] ));
 sg13g2_sdfrbpq_1 \chain_1.flop[1]  (.CLK(lane_q_clk), .D(low), .RESET_B(high), .SCD(\chain_1.q[0] ), .SCE(scan_en), .Q(\chain_1.q[1] ));
 sg13g2_sdfrbpq_1 \chain_1.flop[2]  (.CLK(lane_q_clk), .D(low), .RESET_B(high), .SCD(\chain_1.q[1] ), .SCE(scan_en), .Q(\chain_1.q[2] ));
 sg13g2_sdfrbpq_1 \chain_1.flop[3]  (.CLK(lane_q_clk), .D(low), .RESET_B(high), .SCD(\chain_1.q[2] ), .SCE(scan_en), .Q(\chain_1.q[3] ));
 assign scan_out[1] = \chain_1.q[3] ;
 sg13g2_sdfrbpq_1 \chain_2.flop[0]  (.CLK(tx_clk), .D(low), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(\chain_2.q[0] ));
 sg13g2_sdfrbpq_1 \chain_2.flop[1]  (.CLK(tx_clk), .D(low), .RESET_B(high), .SCD(\chain_2.q[0] ), .SCE(scan_en), .Q(\chain_2.q[1] ));
 sg13g2_sdfrbpq_1 \chain_2.flop[2]  (.CLK(tx_clk), .D(low), .RESET_B(high), .SCD(\chain_2.q[1] ), .SCE(scan_en), .Q(\chain_2.q[2] ));
 sg13g2_sdfrbpq_1 \chain_2.flop[3]  (.CLK(tx_clk), .D(low), .RESET_B(high), .SCD(\chain_2.q[2] ), .SCE(scan_en), .Q(\chain_2.q[3] ));
 assign scan_out[2] = \chain_2.q[3] ;
 sg13g2_sdfrbpq_1 \chain_3.flop[0]  (.CLK(ring_clk), .D(low), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(\chain_3.q[0] ));
 sg13g2_sdfrbpq_1 \chain_3.flop[1]  (.CLK(ring_clk), .D(low), .RESET_B(high), .SCD(\chain_3.q[0] ), .SCE(scan_en), .Q(\chain_3.q[1] ));
 sg13g2_sdfrbpq_1 \chain_3.flop[2]  (.CLK(ring_clk), .D(low), .RESET_B(high), .SCD(\chain_3.q[1] ), .SCE(scan_en), .Q(\chain_3.q[2] ));
 sg13g2_sdfrbpq_1 \chain_3.flop[3]  (.CLK(ring_clk), .D(low), .RESET_B(high), .SCD(\chain_3.q[2] ), .SCE(scan_en), .Q(\chain_3.q[3] ));
 assign scan_out[3] = \chain_3.q[3] ;
 sg13g2_sdfrbpq_1 \chain_4.flop[0]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(\chain_4.q[0] ));
 sg13g2_sdfrbpq_1 \chain_4.flop[1]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_4.q[0] ), .SCE(scan_en), .Q(\chain_4.q[1] ));
 sg13g2_sdfrbpq_1 \chain_4.flop[2]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_4.q[1] ), .SCE(scan_en), .Q(\chain_4.q[2] ));
 sg13g2_sdfrbpq_1 \chain_4.flop[3]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_4.q[2] ), .SCE(scan_en), .Q(\chain_4.q[3] ));
 assign scan_out[4] = \chain_4.q[3] ;
 sg13g2_sdfrbpq_1 \chain_5.flop[0]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en), .Q(\chain_5.q[0] ));
 sg13g2_sdfrbpq_1 \chain_5.flop[1]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_5.q[0] ), .SCE(scan_en), .Q(\chain_5.q[1] ));
 sg13g2_sdfrbpq_1 \chain_5.flop[2]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_6.q[1] ), .SCE(scan_en), .Q(\chain_5.q[2] ));
 sg13g2_sdfrbpq_1 \chain_5.flop[3]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_5.q[2] ), .SCE(scan_en), .Q(\chain_5.q[3] ));
 assign scan_out[5] = \chain_5.q[3] ;
 sg13g2_sdfrbpq_1 \chain_6.flop[0]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en), .Q(\chain_6.q[0] ));
 sg13g2_sdfrbpq_1 \chain_6.flop[1]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_6.q[0] ), .SCE(scan_en), .Q(\chain_6.q[1] ));
 sg13g2_sdfrbpq_1 \chain_6.flop[2]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_5.q[1] ), .SCE(scan_en), .Q(\chain_6.q[2] ));
 sg13g2_sdfrbpq_1 \chain_6.flop[3]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_6.q[2] ), .SCE(scan_en), .Q(\chain_6.q[3] ));
 assign scan_out[6] = \chain_6.q[3] ;
 sg13g2_sdfrbpq_1 \chain_7.flop[0]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en), .Q(\chain_7.q[0] ));
 sg13g2_sdfrbpq_1 \chain_7.flop[1]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_7.q[0] ), .SCE(scan_en), .Q(\chain_7.q[1] ));
 sg13g2_sdfrbpq_1 \chain_7.flop[2]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_7.q[1] ), .SCE(scan_en), .Q(\chain_7.q[2] ));
 sg13g2_sdfrbpq_1 \chain_7.flop[3]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_7.q[2] ), .SCE(scan_en), .Q(\chain_7.q[3] ));
 assign scan_out[7] = \chain_7.q[3] ;
 sg13g2_sdfrbpq_1 \chain_8.flop[0]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(scan_in[8]), .SCE(scan_en), .Q(\chain_8.q[0] ));
 sg13g2_sdfrbpq_1 \chain_8.flop[1]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_8.q[0] ), .SCE(scan_en), .Q(\chain_8.q[1] ));
 sg13g2_sdfrbpq_1 \chain_8.flop[2]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_8.q[1] ), .SCE(scan_en), .Q(\chain_8.q[2] ));
 sg13g2_sdfrbpq_1 \chain_8.flop[3]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_8.q[2] ), .SCE(scan_en), .Q(\chain_8.q[3] ));
 assign scan_out[8] = \chain_8.q[3] ;
 sg13g2_sdfrbpq_1 \chain_9.flop[0]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(scan_in[9]), .SCE(scan_en), .Q(\chain_9.q[0] ));
 sg13g2_sdfrbpq_1 \chain_9.flop[1]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_9.q[0] ), .SCE(scan_en), .Q(\chain_9.q[1] ));
 sg13g2_sdfrbpq_1 \chain_9.flop[2]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_9.q[1] ), .SCE(scan_en), .Q(\chain_9.q[2] ));
 sg13g2_sdfrbpq_1 \chain_9.flop[3]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_9.q[2] ), .SCE(scan_en), .Q(\chain_9.q[3] ));
 assign scan_out[9] = \chain_9.q[3] ;
 sg13g2_sdfrbpq_1 \chain_10.flop[0]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(scan_in[10]), .SCE(scan_en), .Q(\chain_10.q[0] ));
 sg13g2_sdfrbpq_1 \chain_10.flop[1]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_10.q[0] ), .SCE(scan_en), .Q(\chain_10.q[1] ));
 sg13g2_sdfrbpq_1 \chain_10.flop[2]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_10.q[1] ), .SCE(scan_en), .Q(\chain_10.q[2] ));
 sg13g2_sdfrbpq_1 \chain_10.flop[3]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_10.q[2] ), .SCE(scan_en), .Q(\chain_10.q[3] ));
 assign scan_out[10] = \chain_10.q[3] ;
 sg13g2_sdfrbpq_1 \chain_11.flop[0]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(scan_in[11]), .SCE(scan_en), .Q(\chain_11.q[0] ));
 sg13g2_sdfrbpq_1 \chain_11.flop[1]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_11.q[0] ), .SCE(scan_en), .Q(\chain_11.q[1] ));
 sg13g2_sdfrbpq_1 \chain_11.flop[2]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_11.q[1] ), .SCE(scan_en), .Q(\chain_11.q[2] ));
 sg13g2_sdfrbpq_1 \chain_11.flop[3]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_11.q[2] ), .SCE(scan_en), .Q(\chain_11.q[3] ));
 assign scan_out[11] = \chain_11.q[3] ;
 sg13g2_sdfrbpq_1 \chain_12.flop[0]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(scan_in[12]), .SCE(scan_en), .Q(\chain_12.q[0] ));
 sg13g2_sdfrbpq_1 \chain_12.flop[1]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_12.q[0] ), .SCE(scan_en), .Q(\chain_12.q[1] ));
 sg13g2_sdfrbpq_1 \chain_12.flop[2]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_12.q[1] ), .SCE(scan_en), .Q(\chain_12.q[2] ));
 sg13g2_sdfrbpq_1 \chain_12.flop[3]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_12.q[2] ), .SCE(scan_en), .Q(\chain_12.q[3] ));
 assign scan_out[12] = \chain_12.q[3] ;
 sg13g2_sdfrbpq_1 \chain_13.flop[0]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(scan_in[13]), .SCE(scan_en), .Q(\chain_13.q[0] ));
 sg13g2_sdfrbpq_1 \chain_13.flop[1]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_13.q[0] ), .SCE(scan_en), .Q(\chain_13.q[1] ));
 sg13g2_sdfrbpq_1 \chain_13.flop[2]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_13.q[1] ), .SCE(scan_en), .Q(\chain_13.q[2] ));
 sg13g2_sdfrbpq_1 \chain_13.flop[3]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_13.q[2] ), .SCE(scan_en), .Q(\chain_13.q[3] ));
 assign scan_out[13] = \chain_13.q[3] ;
 sg13g2_sdfrbpq_1 \chain_14.flop[0]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(scan_in[14]), .SCE(scan_en), .Q(\chain_14.q[0] ));
 sg13g2_sdfrbpq_1 \chain_14.flop[1]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_14.q[0] ), .SCE(scan_en), .Q(\chain_14.q[1] ));
 sg13g2_sdfrbpq_1 \chain_14.flop[2]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_14.q[1] ), .SCE(scan_en), .Q(\chain_14.q[2] ));
 sg13g2_sdfrbpq_1 \chain_14.flop[3]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_14.q[2] ), .SCE(scan_en), .Q(\chain_14.q[3] ));
 assign scan_out[14] = \chain_14.q[3] ;
 sg13g2_sdfrbpq_1 \chain_15.flop[0]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(scan_in[15]), .SCE(scan_en), .Q(\chain_15.q[0] ));
 sg13g2_sdfrbpq_1 \chain_15.flop[1]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_15.q[0] ), .SCE(scan_en), .Q(\chain_15.q[1] ));
 sg13g2_sdfrbpq_1 \chain_15.flop[2]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_15.q[1] ), .SCE(scan_en), .Q(\chain_15.q[2] ));
 sg13g2_sdfrbpq_1 \chain_15.flop[3]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_15.q[2] ), .SCE(scan_en), .Q(\chain_15.q[3] ));
 assign scan_out[15] = \chain_15.q[3] ;
 sg13g2_sdfrbpq_1 \chain_16.flop[0]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(scan_in[16]), .SCE(scan_en), .Q(\chain_16.q[0] ));
 sg13g2_sdfrbpq_1 \chain_16.flop[1]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_16.q[0] ), .SCE(scan_en), .Q(\chain_16.q[1] ));
 sg13g2_sdfrbpq_1 \chain_16.flop[2]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_16.q[1] ), .SCE(scan_en), .Q(\chain_16.q[2] ));
 sg13g2_sdfrbpq_1 \chain_16.flop[3]  (.CLK(core_buffered), .D(low), .RESET_B(high), .SCD(\chain_16.q[2] ), .SCE(scan_en), .Q(\chain_16.q[3] ));
 assign scan_out[16] = \chain_16.q[3] ;
 sg13g2_sdfrbpq_1 \chain_17.flop[0]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(scan_in[17]), .SCE(scan_en), .Q(\chain_17.q[0] ));
 sg13g2_sdfrbpq_1 \chain_17.flop[1]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_17.q[0] ), .SCE(scan_en), .Q(\chain_17.q[1] ));
 sg13g2_sdfrbpq_1 \chain_17.flop[2]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_17.q[0] ), .SCE(scan_en), .Q(\chain_17.q[2] ));
 sg13g2_sdfrbpq_1 \chain_17.flop[3]  (.CLK(core_gated), .D(low), .RESET_B(high), .SCD(\chain_17.q[2] ), .SCE(scan_en), .Q(\chain_17.q[3] ));
 assign scan_out[17] = \chain_17.q[3] ;
endmodule
