{
  "top": "crombec_top",
  "files": [
    "build/eco/slot_order/rtl/cdu_sync.v",
    "build/eco/slot_order/rtl/cdu_sync_negedge.v",
    "build/eco/slot_order/rtl/cdu_reset_sync.v",
    "build/eco/slot_order/rtl/cdu_clock_gate.v",
    "build/eco/slot_order/rtl/cdu_pad_in.v",
    "build/eco/slot_order/rtl/cdu_pad_out.v",
    "build/eco/slot_order/rtl/cdu_pad_tri.v",
    "build/eco/slot_order/rtl/cdu_sram_512x32.v",
    "build/eco/slot_order/rtl/cdu_sram_512x64.v",
    "build/eco/slot_order/rtl/cdu_vin_capture.v",
    "build/eco/slot_order/rtl/cdu_elastic_buffer.v",
    "build/eco/slot_order/rtl/cdu_panel_timing.v",
    "build/eco/slot_order/rtl/cdu_blend_stage.v",
    "build/eco/slot_order/rtl/cdu_video_out.v",
    "build/eco/slot_order/rtl/cdu_spi_slave.v",
    "build/eco/slot_order/rtl/cdu_regfile.v",
    "build/eco/slot_order/rtl/cdu_binner.v",
    "build/eco/slot_order/rtl/cdu_fetch.v",
    "build/eco/slot_order/rtl/cdu_crossbar.v",
    "build/eco/slot_order/rtl/cdu_slot.v",
    "build/eco/slot_order/rtl/cdu_tap.v",
    "build/eco/slot_order/rtl/cdu_mbist_collar.v",
    "build/eco/slot_order/rtl/cdu_mbist_ctrl.v",
    "build/eco/slot_order/rtl/crombec_core.v",
    "build/eco/slot_order/rtl/crombec_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "vin_clk",
      "period_ns": 17.3611,
      "target_ns": 17.3611
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crombec_tb",
    "files": [
      "build/eco/slot_order/tb/crombec_tb.sv"
    ],
    "inc": [
      "build/eco/slot_order/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=passthrough",
      "+test=formats",
      "+test=cull_overflow",
      "+test=edges",
      "+test=commit",
      "+test=reset",
      "+test=video",
      "+test=tap",
      "+test=spi",
      "+test=mbist",
      "+test=workload",
      "+test=passthrough +check_recovery"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/slot_order/model/crombec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
