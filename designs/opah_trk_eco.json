{
  "top": "opah_trk",
  "files": [
    "build/opah_trk_eco/src/rtl/lib/clock_gate.sv",
    "build/opah_trk_eco/src/rtl/lib/sync_2ff.sv",
    "build/opah_trk_eco/src/rtl/lib/sram_2p_256x32.sv",
    "build/opah_trk_eco/src/rtl/lib/sram_1p_256x64.sv",
    "build/opah_trk_eco/src/rtl/engine/delay_line.sv",
    "build/opah_trk_eco/src/rtl/engine/input_register.sv",
    "build/opah_trk_eco/src/rtl/engine/repeat_detector.sv",
    "build/opah_trk_eco/src/rtl/engine/sequencer.sv",
    "build/opah_trk_eco/src/rtl/engine/host_access.sv",
    "build/opah_trk_eco/src/rtl/engine/config_registers.sv",
    "build/opah_trk_eco/src/rtl/engine/state_memory.sv",
    "build/opah_trk_eco/src/rtl/engine/fit_memory.sv",
    "build/opah_trk_eco/src/rtl/engine/nco.sv",
    "build/opah_trk_eco/src/rtl/engine/cordic_stage.sv",
    "build/opah_trk_eco/src/rtl/engine/cordic_rotate.sv",
    "build/opah_trk_eco/src/rtl/engine/cordic_vector.sv",
    "build/opah_trk_eco/src/rtl/engine/scale_correction.sv",
    "build/opah_trk_eco/src/rtl/engine/circle_transform.sv",
    "build/opah_trk_eco/src/rtl/engine/phase_dissipation.sv",
    "build/opah_trk_eco/src/rtl/engine/pi_loop.sv",
    "build/opah_trk_eco/src/rtl/engine/result_stage.sv",
    "build/opah_trk_eco/src/rtl/engine/bist_port.sv",
    "build/opah_trk_eco/src/rtl/engine/bist_compare.sv",
    "build/opah_trk_eco/src/rtl/engine/tone_engine.sv",
    "build/opah_trk_eco/src/rtl/lib/sram_2p_512x32.sv",
    "build/opah_trk_eco/src/rtl/top/reset_control.sv",
    "build/opah_trk_eco/src/rtl/top/sample_ingress.sv",
    "build/opah_trk_eco/src/rtl/top/tone_merge.sv",
    "build/opah_trk_eco/src/rtl/top/frame_counter.sv",
    "build/opah_trk_eco/src/rtl/top/buffer_control.sv",
    "build/opah_trk_eco/src/rtl/top/frame_buffers.sv",
    "build/opah_trk_eco/src/rtl/top/result_drain.sv",
    "build/opah_trk_eco/src/rtl/top/apb_bridge_slave.sv",
    "build/opah_trk_eco/src/rtl/top/apb_bridge_core.sv",
    "build/opah_trk_eco/src/rtl/top/top_registers.sv",
    "build/opah_trk_eco/src/rtl/top/mbist_controller.sv",
    "build/opah_trk_eco/src/rtl/top/opah_trk.sv"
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
      "build/opah_trk_eco/src/tb/tone_reference.sv",
      "build/opah_trk_eco/src/tb/opah_trk_tb.sv"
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
