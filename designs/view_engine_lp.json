{
  "top": "view_engine",
  "files": [
    "rtl/bp_pkg.sv",
    "rtl/clock_gate.sv",
    "build/lp_rtl/src/rtl/sram_256x32.sv",
    "rtl/engine_coordinates.sv",
    "rtl/engine_delay.sv",
    "rtl/engine_input.sv",
    "rtl/engine_interpolate.sv",
    "rtl/engine_output.sv",
    "rtl/engine_params.sv",
    "rtl/engine_project.sv",
    "rtl/engine_recip_table.sv",
    "rtl/engine_reciprocal.sv",
    "rtl/engine_weight.sv",
    "rtl/engine_window.sv",
    "rtl/view_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "palani_bp_tb",
    "files": [
      "rtl/contrib_sum.sv",
      "rtl/ctrl_fetch.sv",
      "rtl/disp_interp.sv",
      "build/lp_rtl/src/rtl/handshake_receiver.sv",
      "build/lp_rtl/src/rtl/handshake_sender.sv",
      "rtl/load_ingress.sv",
      "rtl/palani_bp.sv",
      "rtl/pos_broadcast.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_node.sv",
      "build/lp_rtl/src/rtl/ring_sync.sv",
      "build/lp_rtl/src/rtl/sram_256x128.sv",
      "build/lp_rtl/src/rtl/sram_256x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/tile_sequencer.sv",
      "build/lp_rtl/src/rtl/vox_egress.sv",
      "rtl/voxel_accum.sv",
      "model/bp_model_pkg.sv",
      "tb/palani_bp_scene_pkg.sv",
      "tb/palani_bp_source_pkg.sv",
      "build/lp_rtl/src/tb/palani_bp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_engine_2",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=edges",
      "+test=backpressure",
      "+test=lockstep",
      "+test=ring",
      "+test=core_reset",
      "+test=last_beat_reset",
      "+test=ring_reset",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bp_model_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/view_engine.mk",
    "sdc": [
      "constraints/view_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
