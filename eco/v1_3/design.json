{
  "top": "bluestem_pcc",
  "files": [
    "build/bluestem_pcc_v1_3/src/rtl/pcc_pkg.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_sync.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_reset_sync.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_clock_gate.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_sram_2p.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_sram_1p.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_lane_rx.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_deskew.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_resampler.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_ref_window.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_replica_pair.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_replica.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_residual.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_remod.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_capture.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_equalizer.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_carrier_loop.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_slicer.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_dec_out.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_run_ctrl.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_ring_node.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_lock_monitor.sv",
    "build/bluestem_pcc_v1_3/src/rtl/pcc_regs.sv",
    "build/bluestem_pcc_v1_3/src/rtl/bluestem_pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lane_i_clk",
      "period_ns": 17.0,
      "target_ns": 17.0
    },
    {
      "port": "lane_q_clk",
      "period_ns": 17.0,
      "target_ns": 17.0
    },
    {
      "port": "tx_clk",
      "period_ns": 34.0,
      "target_ns": 34.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane_i_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane_q_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bluestem_pcc_tb",
    "files": [
      "build/bluestem_pcc_v1_3/src/tb/pcc_model.sv",
      "build/bluestem_pcc_v1_3/src/tb/bluestem_pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nominal,wander,lock_wander +seed=2",
      "+test=drift,lock_hold,ref_slow_tx +seed=3",
      "+test=idle,lock_events,lock_enable,lock_stop_status +seed=4",
      "+test=resets_lane,lock_resets,lock_levels +seed=5",
      "+test=resets_tx,lock_high +seed=6",
      "+test=resets_core,lock_stop +seed=7",
      "+test=resets_ring,resets_all,lock_outer,ring_reset_frame +seed=8",
      "+test=deskew,deskew_phase +seed=10",
      "+test=refwin,lock_walk,lock_out,ref_pause +seed=11",
      "+test=ring_capture,saturation +seed=12",
      "+test=start_index,lock_toggle,lock_edges +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bluestem_pcc_v1_3/src/tb/pcc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
