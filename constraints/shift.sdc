source /opt/signoff/sdc.tcl

# test clocks, one on each clock port, all on one waveform and timed together
create_clock -name scan_clk_core -period 40.0 [get_ports clk_core]
create_clock -name scan_clk_lane_i -period 40.0 [get_ports lane_i_clk]
create_clock -name scan_clk_lane_q -period 40.0 [get_ports lane_q_clk]
create_clock -name scan_clk_tx -period 40.0 [get_ports tx_clk]
create_clock -name scan_clk_ring -period 40.0 [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# data ports, 40% of the test clock each way
proc budget_ports {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}
budget_ports scan_clk_lane_i {lane_i_data* lane_i_marker} {}
budget_ports scan_clk_lane_q {lane_q_data* lane_q_marker} {}
budget_ports scan_clk_tx {tx_symbol* tx_marker tx_valid} {}
budget_ports scan_clk_core {dec_ready} {dec_soft_i* dec_soft_q* dec_valid}
budget_ports scan_clk_ring {ring_in_data* ring_in_frame} {ring_out_data* ring_out_frame}

# scan chains
source constraints/scan_ports.tcl
foreach {domain bits} $scan_chain_domains {
    budget_ports scan_clk_$domain [scan_port_names scan_in $bits] [scan_port_names scan_out $bits]
}

# asynchronous resets, launched from their own domain's clock
set_input_delay 0.0 -clock scan_clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock scan_clk_lane_i [get_ports rst_lane_i_n]
set_input_delay 0.0 -clock scan_clk_lane_q [get_ports rst_lane_q_n]
set_input_delay 0.0 -clock scan_clk_tx [get_ports rst_tx_n]
set_input_delay 0.0 -clock scan_clk_ring [get_ports rst_ring_n]
# each reset port reaches only the first stage of its synchronizers, so it is bounded like a crossing
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_lane_i_n rst_lane_q_n rst_tx_n rst_ring_n}]
# hold is meaningless for a port with no clock
set_false_path -hold -from [get_ports {rst_core_n rst_lane_i_n rst_lane_q_n rst_tx_n rst_ring_n}]

# functional crossings between the test clocks. With scan_en high every flip-flop takes its scan input, so
# these paths carry nothing in this mode. They keep the functional bound and have no hold relation.
foreach {from to} {
    lane_i core  lane_q core  core lane_i  core lane_q
    tx core  ring core  core ring
} {
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks scan_clk_$from] -to [get_clocks scan_clk_$to]
    set_false_path -hold -from [get_clocks scan_clk_$from] -to [get_clocks scan_clk_$to]
}
