set design_top bluestem_pcc
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_top"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef }
foreach corner {slow fast typ} suffix {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C} \
        macro_suffix {slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C} {
    set libs($corner) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib]
    foreach master $macro_masters { lappend libs($corner) $kit_dir/sg13g2_sram/lib/${master}_$macro_suffix.lib }
}
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1

# synthesis
# the clock gate is kept for explicit use and for the clockgate pass, never for logic
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set synth_clock_gate_min_flops 8

# floorplan
# outline fixed at RTL freeze (run r24): 3:2 die, 51.95% starting utilization. The floorplan check
# holds the starting utilization to the target within half a point.
set target_utilization 0.52
set die_size {2493.60 1662.40}
set core_size {2443.68 1614.06}
set die_margin 25.0
set macro_halo 20.0
set reference_row_channel 100.0
set reference_column_gap 90.0
set capture_gap 200.0
set pin_hor_layer Metal3
set pin_ver_layer Metal2

# scan
set scan_chain_count 18
set scan_chain_max_length 600
set scan_enable_port scan_en

# power grid
set supply_net VDD
set ground_net VSS
set rail_width 0.44
set metal5_strap_width 2.0
# twelve rows, so that the straps of both nets lie mid-row
set metal5_strap_pitch 45.36
set topmetal1_strap_width 2.4
set topmetal1_strap_pitch 60.0

# placement and routing layers
set signal_layers Metal1-Metal5
set min_signal_layer Metal1
set max_signal_layer Metal5
set place_density 0.62
set track_pitch_x 0.48
set track_pitch_y 0.42
set wire_rc_layer Metal3
set clock_wire_rc_layer Metal5
# Wire estimates scale the LEF's layer values to the extraction. Over 5,124 nets of run r9 the kit's
# extraction read 1.77 times the capacitance of the Metal3 estimate, and sign-off takes it 1.12 times
# at the slow corner. Resistance reads 1.4 times on the long nets.
set wire_capacitance_scale 2.0
set wire_resistance_scale 1.4
# the technology LEF's values per um of minimum-width wire (kohm, pF). They are typed here because
# set_layer_rc writes into the database, which later stages read back.
set wire_layer_values {
    Metal1 {8.44e-4 6.88e-5}
    Metal2 {5.15e-4 9.30e-5}
    Metal3 {5.15e-4 9.20e-5}
    Metal4 {5.15e-4 9.18e-5}
    Metal5 {5.15e-4 8.88e-5}
}

# clock tree and repair
# flow limits for repair_design only. Liberty allows 2.5 ns edges at the slow corner, which on the
# die-wide nets cost up to 3 ns a path.
set repair_max_transition 0.75
set repair_max_wire_length 500
# capacitance kept 20% inside Liberty's limits: the SRAM read-data nets came out of r13's extraction up
# to 41% over theirs (90.25 fF against 64) after repair without a margin
set repair_cap_margin 20
set port_buffer_cell sg13g2_buf_4
set placement_repair_passes 200
set setup_repair_iterations 100
set hold_margin 0.05
set repair_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_iterations 5
# diodes until each net is 30% inside the ratio, since later passes of the router lengthen some nets
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# closing eco on the routed database, with margin for the extraction's nominal capacitance, which sign-off
# takes 1.12 times at the slow corner
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set eco_setup_margin 0.15
