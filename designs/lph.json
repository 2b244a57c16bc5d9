{
  "top": "lph",
  "files": [
    "rtl/lph_pkg.sv",
    "rtl/lph_regs_pkg.sv",
    "rtl/lph_sync.sv",
    "rtl/lph_reset_sync.sv",
    "rtl/lph_clock_gate.sv",
    "rtl/lph_sram_1024x64.sv",
    "rtl/lph_cfg_regs.sv",
    "rtl/lph_core_ctrl.sv",
    "rtl/lph_chain.sv",
    "rtl/lph_pixel_in.sv",
    "rtl/lph_coef_banks.sv",
    "rtl/lph_lane.sv",
    "rtl/lph_line_buffer.sv",
    "rtl/lph_scheduler.sv",
    "rtl/lph_readout.sv",
    "rtl/lph_out_fifo.sv",
    "rtl/lph.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.771,
      "target_ns": 8.771
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lph_tb",
    "files": [
      "tb/lph_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=traffic +seed=2",
      "+test=traffic +seed=3",
      "+test=traffic +test_mode=1",
      "+test=r2_latency",
      "+test=r3_params",
      "+test=r4_slots",
      "+test=r7_framing",
      "+test=r8_fifo",
      "+test=coef_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lph_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lph/settings.tcl",
    "sdc": [
      "constraints/lph_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
