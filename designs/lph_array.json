{
  "top": "lph_array",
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
    "rtl/lph.sv",
    "rtl/lph_array.sv"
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
    "top": "lph_array_tb",
    "files": [
      "tb/lph_array_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=array_workload",
      "+test=array_chain",
      "+test=array_cases_traffic",
      "+test=array_cases_params",
      "+test=array_cases_stream",
      "+test=array_cases_framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lph_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "lph"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lph_array/settings.tcl",
    "sdc": [
      "constraints/lph_array_func.sdc"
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
