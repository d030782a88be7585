{
  "top": "bme_chain",
  "files": [
    "rtl/bme_pkg.sv",
    "rtl/bme_chain.sv",
    "rtl/bme_clock_gate.sv",
    "rtl/bme_clock_mux.sv",
    "rtl/bme_sync.sv",
    "rtl/chain_capture.sv",
    "rtl/chain_corr.sv",
    "rtl/chain_ctrl.sv",
    "rtl/chain_dc.sv",
    "rtl/chain_decim.sv",
    "rtl/chain_elastic.sv",
    "rtl/chain_iq.sv",
    "rtl/chain_refgen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bme_tb",
    "files": [
      "rtl/bme_sync_phased.sv",
      "rtl/bme_sram_256x128.sv",
      "rtl/bme_sram_256x32.sv",
      "rtl/bme_top.sv",
      "rtl/top_align.sv",
      "rtl/top_axi.sv",
      "rtl/top_bus_stage.sv",
      "rtl/top_clkrst.sv",
      "rtl/top_cov.sv",
      "rtl/top_mem.sv",
      "rtl/top_regs.sv",
      "rtl/top_report.sv",
      "rtl/top_score.sv",
      "rtl/top_seq.sv",
      "tb/bme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=iq",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=lane_reset",
      "+test=all_resets",
      "+test=skew",
      "+test=pause",
      "+test=backpressure",
      "+test=axi_windows",
      "+test=lanes_strobe"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bme_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bme_chain/settings.tcl",
    "sdc": [
      "constraints/bme_chain.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_score_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
