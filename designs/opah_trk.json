{
  "top": "opah_trk",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sram_1p_256x64.sv",
    "rtl/engine/delay_line.sv",
    "rtl/engine/input_register.sv",
    "rtl/engine/repeat_detector.sv",
    "rtl/engine/sequencer.sv",
    "rtl/engine/host_access.sv",
    "rtl/engine/config_registers.sv",
    "rtl/engine/state_memory.sv",
    "rtl/engine/fit_memory.sv",
    "rtl/engine/nco.sv",
    "rtl/engine/cordic_stage.sv",
    "rtl/engine/cordic_rotate.sv",
    "rtl/engine/cordic_vector.sv",
    "rtl/engine/scale_correction.sv",
    "rtl/engine/circle_transform.sv",
    "rtl/engine/phase_dissipation.sv",
    "rtl/engine/pi_loop.sv",
    "rtl/engine/result_stage.sv",
    "rtl/engine/bist_port.sv",
    "rtl/engine/bist_compare.sv",
    "rtl/engine/tone_engine.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/sample_ingress.sv",
    "rtl/top/tone_merge.sv",
    "rtl/top/frame_counter.sv",
    "rtl/top/buffer_control.sv",
    "rtl/top/frame_buffers.sv",
    "rtl/top/result_drain.sv",
    "rtl/top/apb_bridge_slave.sv",
    "rtl/top/apb_bridge_core.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/mbist_controller.sv",
    "rtl/top/opah_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opah_trk_tb",
    "files": [
      "tb/tone_reference.sv",
      "tb/macro_rules.sv",
      "tb/opah_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/arith_vectors.txt"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=retune",
      "+test=host_slots",
      "+test=host_absent",
      "+test=fit_write",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=drain_stall",
      "+test=frame_overflow",
      "+test=bist",
      "+test=absent_tone",
      "+test=clears"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/opah_model",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tone_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
