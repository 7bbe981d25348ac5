{
  "top": "lillebaelt_oc",
  "files": [
    "rtl/oc_sync.sv",
    "rtl/oc_reset_sync.sv",
    "rtl/oc_handshake.sv",
    "rtl/oc_clock_gate.sv",
    "rtl/oc_sram_64x256.sv",
    "rtl/oc_sram_128x64.sv",
    "rtl/oc_element_bank.sv",
    "rtl/oc_scale_bank.sv",
    "rtl/oc_request_queue.sv",
    "rtl/oc_dispatch.sv",
    "rtl/oc_writeback.sv",
    "rtl/oc_arbiter.sv",
    "rtl/oc_read_crossbar.sv",
    "rtl/oc_collector.sv",
    "rtl/oc_feed.sv",
    "rtl/oc_conflict_counters.sv",
    "rtl/oc_ahb_regs.sv",
    "rtl/lillebaelt_oc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lillebaelt_oc_tb",
    "files": [
      "tb/lillebaelt_oc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=conflicts",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ahb",
      "+test=mask",
      "+test=reset_main",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lillebaelt_oc.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_feed_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
