# slow corner, func mode, propagated clocks
set limit(core_skew_ns) 0.6
set limit(core_insertion_ns) 2.7
set limit(lane_i_clk_skew_ns) 0.5
set limit(lane_i_clk_insertion_ns) 2.7
set limit(lane_q_clk_skew_ns) 0.5
set limit(lane_q_clk_insertion_ns) 2.7
