{
  "top": "nlc",
  "files": [
    "rtl/nlc_sync.sv",
    "rtl/nlc_reset_sync.sv",
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_sram.sv",
    "rtl/nlc_input.sv",
    "rtl/nlc_profile_mem.sv",
    "rtl/nlc_coef_mem.sv",
    "rtl/nlc_detector.sv",
    "rtl/nlc_notch.sv",
    "rtl/nlc_canceller.sv",
    "rtl/nlc_adapter.sv",
    "rtl/nlc_regs.sv",
    "rtl/nlc_bridge.sv",
    "rtl/nlc_ahb.sv",
    "rtl/nlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlc_tb",
    "files": [
      "tb/nlc_model.sv",
      "tb/nlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lms",
      "+test=detector",
      "+test=mask",
      "+test=tables,coef_read",
      "+test=irq",
      "+test=malformed",
      "+test=dsp_reset",
      "+test=bus_reset",
      "+test=resets +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nlc_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nlc_func_clocks.sdc",
      "constraints/nlc_dsp_ports.sdc",
      "constraints/nlc_ahb_ports.sdc",
      "constraints/nlc_scan_ports.sdc",
      "constraints/nlc_dsp_reset.sdc",
      "constraints/nlc_crossings.sdc",
      "constraints/nlc_limits.sdc",
      "constraints/nlc_derates.sdc",
      "constraints/nlc_func_mode.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
