kind = "block"
kit = "ihp-sg13g2"

# the requirements' planned size
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# gray-bus limit per bit, which bounds every crossing
max_delay_ns = 6.0

# functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["lane_i_clk", "lane_q_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift: the 25 MHz test clock on each clock port
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west lanes, from the clock edge at the port
[[timing.port]]
name = ["lane_i_data*", "lane_i_marker"]
modes = ["func"]
input_ns = [1.5, 9.0]
against = "pin"

[[timing.port]]
name = ["lane_q_data*", "lane_q_marker"]
modes = ["func"]
input_ns = [1.5, 9.0]
against = "pin"

# north transmit reference
[[timing.port]]
name = ["tx_symbol*", "tx_marker", "tx_valid"]
modes = ["func"]
input_ns = [0.0, 16.0]

# east soft decisions
[[timing.port]]
name = ["dec_soft_i*", "dec_soft_q*", "dec_valid"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["dec_ready"]
modes = ["func"]
input_ns = [0.0, 3.8]

# south register ring
[[timing.port]]
name = ["ring_in_data*", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out_data*", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 20.0]

# scan data, 40% of the timing clock
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0, 40]

# every other port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# reference window and capture memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# complex samples per microsecond in the sustained workload, 0.6% under the 58.75 capacity
[[goal]]
figure = "bench_throughput_msps"
min = 58.4

# outline fixed at RTL freeze: 3:2, die 2,493.60 x 1,662.40 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4145300
max = 4145400
