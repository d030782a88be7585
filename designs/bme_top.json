{
  "top": "bme_top",
  "files": [
    "rtl/bme_pkg.sv",
    "rtl/bme_chain.sv",
    "rtl/bme_clock_gate.sv",
    "rtl/bme_clock_mux.sv",
    "rtl/bme_sram_256x128.sv",
    "rtl/bme_sram_256x32.sv",
    "rtl/bme_sync.sv",
    "rtl/bme_sync_phased.sv",
    "rtl/bme_top.sv",
    "rtl/chain_capture.sv",
    "rtl/chain_corr.sv",
    "rtl/chain_ctrl.sv",
    "rtl/chain_dc.sv",
    "rtl/chain_decim.sv",
    "rtl/chain_elastic.sv",
    "rtl/chain_iq.sv",
    "rtl/chain_refgen.sv",
    "rtl/top_align.sv",
    "rtl/top_axi.sv",
    "rtl/top_bus_stage.sv",
    "rtl/top_clkrst.sv",
    "rtl/top_cov.sv",
    "rtl/top_mem.sv",
    "rtl/top_regs.sv",
    "rtl/top_report.sv",
    "rtl/top_score.sv",
    "rtl/top_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane_clk1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane_clk2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane_clk3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bme_tb",
    "files": [
      "tb/bme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "bme_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bme_top/settings.tcl",
    "sdc": [
      "constraints/bme_top.func.sdc"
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
