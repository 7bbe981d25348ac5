{
  "top": "lillebaelt_oc",
  "files": [
    "build/eco/src/rtl/oc_sync.sv",
    "build/eco/src/rtl/oc_reset_sync.sv",
    "build/eco/src/rtl/oc_handshake.sv",
    "build/eco/src/rtl/oc_clock_gate.sv",
    "build/eco/src/rtl/oc_sram_64x256.sv",
    "build/eco/src/rtl/oc_sram_128x64.sv",
    "build/eco/src/rtl/oc_element_bank.sv",
    "build/eco/src/rtl/oc_scale_bank.sv",
    "build/eco/src/rtl/oc_request_queue.sv",
    "build/eco/src/rtl/oc_dispatch.sv",
    "build/eco/src/rtl/oc_writeback.sv",
    "build/eco/src/rtl/oc_arbiter.sv",
    "build/eco/src/rtl/oc_read_crossbar.sv",
    "build/eco/src/rtl/oc_collector.sv",
    "build/eco/src/rtl/oc_feed.sv",
    "build/eco/src/rtl/oc_conflict_counters.sv",
    "build/eco/src/rtl/oc_ahb_regs.sv",
    "build/eco/src/rtl/lillebaelt_oc.sv"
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
      "build/eco/src/tb/lillebaelt_oc_tb.sv"
    ],
    "inc": [
      "build/eco/src",
      "build/eco/src/tb"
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
