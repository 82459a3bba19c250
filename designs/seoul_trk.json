{
  "top": "seoul_trk",
  "files": [
    "rtl/trk_arith_pkg.sv",
    "rtl/seoul_trk.sv",
    "rtl/trk_accumulator.sv",
    "rtl/trk_arith.sv",
    "rtl/trk_bank_arbiter.sv",
    "rtl/trk_bist_control.sv",
    "rtl/trk_booth_multiplier.sv",
    "rtl/trk_cam.sv",
    "rtl/trk_cam_bank_mux.sv",
    "rtl/trk_cam_counters.sv",
    "rtl/trk_cam_downlink.sv",
    "rtl/trk_cam_frame_control.sv",
    "rtl/trk_cam_registers.sv",
    "rtl/trk_cam_stream_input.sv",
    "rtl/trk_cam_stream_writer.sv",
    "rtl/trk_cam_uplink.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_config_copy.sv",
    "rtl/trk_config_precompute.sv",
    "rtl/trk_csa_tree.sv",
    "rtl/trk_divider.sv",
    "rtl/trk_divider_step.sv",
    "rtl/trk_downlink.sv",
    "rtl/trk_frame_control.sv",
    "rtl/trk_gated_register.sv",
    "rtl/trk_gather.sv",
    "rtl/trk_interpolator.sv",
    "rtl/trk_inverter.sv",
    "rtl/trk_issue_window.sv",
    "rtl/trk_jacobian.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_mac.sv",
    "rtl/trk_mac_array.sv",
    "rtl/trk_march_bist.sv",
    "rtl/trk_matrix_store.sv",
    "rtl/trk_pose_port.sv",
    "rtl/trk_project.sv",
    "rtl/trk_record_port.sv",
    "rtl/trk_record_store.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_ring_node.sv",
    "rtl/trk_sampler.sv",
    "rtl/trk_solver_float.sv",
    "rtl/trk_sram_2048x39.sv",
    "rtl/trk_sram_256x128.sv",
    "rtl/trk_sram_mux.sv",
    "rtl/trk_status_sync.sv",
    "rtl/trk_switch_control.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_tile_address.sv",
    "rtl/trk_top_registers.sv",
    "rtl/trk_update.sv",
    "rtl/trk_uplink_receive.sv",
    "rtl/trk_warp.sv",
    "rtl/trk_warp_derive.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_seoul_trk",
    "files": [
      "tb/tb_seoul_trk.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=keyframes",
      "+test=small_keyframes",
      "+test=frames",
      "+test=pose_stall",
      "+test=conflicts",
      "+test=reset_core +seed=2 +verilator+rand+reset+2",
      "+test=reset_ring +seed=3 +verilator+rand+reset+2",
      "+test=reset_both +seed=5 +verilator+rand+reset+2",
      "+test=bist +record_sram_fault=g_store[1] +bank_sram_fault=u_cam0.u_feature_bank3",
      "+test=registers",
      "+test=restarts +bank_sram_fault=u_cam2.u_feature_bank3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trk_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "trk_cam"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/seoul_trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Leakage and Dynamic Glitch Power Minimization Using Integer Linear Programming for Vth Assignment and Path Balancing (Lu and Agrawal)"
    ]
  }
}
