{
  "top": "demod",
  "files": [
    "build/eco/src/rtl/common/clock_gate.v",
    "build/eco/src/rtl/common/clock_mux.v",
    "build/eco/src/rtl/common/reset_sync.v",
    "build/eco/src/rtl/common/sram_256x16.v",
    "build/eco/src/rtl/common/sram_256x32.v",
    "build/eco/src/rtl/common/sram_256x48.v",
    "build/eco/src/rtl/common/sram_64x64.v",
    "build/eco/src/rtl/common/sram_bist_collar.v",
    "build/eco/src/rtl/common/sync_2ff.v",
    "build/eco/src/rtl/fiber/carrier_nco.v",
    "build/eco/src/rtl/fiber/carrier_table.v",
    "build/eco/src/rtl/fiber/cordic.v",
    "build/eco/src/rtl/fiber/fiber.v",
    "build/eco/src/rtl/fiber/iq_mixer.v",
    "build/eco/src/rtl/fiber/slot_gate.v",
    "build/eco/src/rtl/fiber/slot_registers.v",
    "build/eco/src/rtl/fiber/strobe_delay.v",
    "build/eco/src/rtl/fiber/track_loop.v",
    "build/eco/src/rtl/demod/adc_capture.v",
    "build/eco/src/rtl/demod/decimator.v",
    "build/eco/src/rtl/demod/demod.v",
    "build/eco/src/rtl/demod/jtag_tap.v",
    "build/eco/src/rtl/demod/mbist_ctrl.v",
    "build/eco/src/rtl/demod/output_buffer.v",
    "build/eco/src/rtl/demod/ref_canceller.v",
    "build/eco/src/rtl/demod/reg_block.v",
    "build/eco/src/rtl/demod/reg_port.v",
    "build/eco/src/rtl/demod/result_path.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "build/eco/src/tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=resets",
      "+test=ratios",
      "+test=ref_wrap",
      "+test=interpolation",
      "+test=registers +cases=registers_revision2",
      "+test=restart_race",
      "+test=losses",
      "+test=dropped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pachanga_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fiber"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod/config.mk",
    "sdc": [
      "constraints/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 32768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
