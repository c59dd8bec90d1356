{
  "top": "bht_top",
  "files": [
    "rtl/bht_pkg.sv",
    "rtl/bht_clock_gate.sv",
    "rtl/bht_sram_256x32.sv",
    "rtl/bht_retry_queue.sv",
    "rtl/bht_filter.sv",
    "rtl/bht_sched.sv",
    "rtl/bht_alloc.sv",
    "rtl/bht_tracker.sv",
    "rtl/bht_slice_io.sv",
    "rtl/bht_slice.sv",
    "rtl/bht_sync.sv",
    "rtl/bht_reset_sync.sv",
    "rtl/bht_hash.sv",
    "rtl/bht_ingress.sv",
    "rtl/bht_spine_column.sv",
    "rtl/bht_rsp_egress.sv",
    "rtl/bht_mem_stage.sv",
    "rtl/bht_dealloc_ingress.sv",
    "rtl/bht_counters.sv",
    "rtl/bht_axi_regs.sv",
    "rtl/bht_tap.sv",
    "rtl/bht_mbist.sv",
    "rtl/bht_clock_div.sv",
    "rtl/bht_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "jtag_tck",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bht_tb",
    "files": [
      "tb/bht_ref_model.sv",
      "tb/bht_axi_master.sv",
      "tb/bht_jtag_driver.sv",
      "tb/bht_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotspot",
      "+test=pairs",
      "+test=handoff",
      "+test=backpressure",
      "+test=resets",
      "+test=axi",
      "+test=jtag +sram_retention_fault",
      "+test=bist_traffic",
      "+test=hazards",
      "+test=grants",
      "+test=claims"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bht_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "bht_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bht_top/setup.tcl",
    "sdc": [
      "constraints/bht_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
