{
  "top": "ambr_top",
  "files": [
    "build/eco/src/rtl/common/ambr_pkg.sv",
    "build/eco/src/rtl/common/ambr_clock_gate.sv",
    "build/eco/src/rtl/mem/slc_session_ram.sv",
    "build/eco/src/rtl/mem/slc_bearer_ram.sv",
    "build/eco/src/rtl/mem/slc_desc_ram.sv",
    "build/eco/src/rtl/slice/slc_ingress.sv",
    "build/eco/src/rtl/slice/slc_issue.sv",
    "build/eco/src/rtl/slice/slc_bucket.sv",
    "build/eco/src/rtl/slice/slc_bqm.sv",
    "build/eco/src/rtl/slice/slc_dstore.sv",
    "build/eco/src/rtl/slice/slc_wheel.sv",
    "build/eco/src/rtl/slice/slc_drr.sv",
    "build/eco/src/rtl/slice/slc_egress.sv",
    "build/eco/src/rtl/slice/slc_cfg.sv",
    "build/eco/src/rtl/slice/ambr_slice.sv",
    "build/eco/src/rtl/top/ambr_fifo.sv",
    "build/eco/src/rtl/top/ambr_skid.sv",
    "build/eco/src/rtl/top/ambr_event_counter.sv",
    "build/eco/src/rtl/top/ambr_reset.sv",
    "build/eco/src/rtl/top/ambr_ingress.sv",
    "build/eco/src/rtl/top/ambr_egress_column.sv",
    "build/eco/src/rtl/top/ambr_egress.sv",
    "build/eco/src/rtl/top/ambr_axi.sv",
    "build/eco/src/rtl/top/ambr_config.sv",
    "build/eco/src/rtl/top/ambr_tick.sv",
    "build/eco/src/rtl/top/ambr_pbw_pipe.sv",
    "build/eco/src/rtl/top/ambr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ambr_top_tb",
    "files": [
      "build/eco/src/tb/ambr_ref_pkg.sv",
      "build/eco/src/tb/ambr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fairness",
      "+test=init",
      "+test=reset",
      "+test=hol,rewrite",
      "+test=axi",
      "+test=shaping",
      "+test=backpressure",
      "+test=dense",
      "+test=sessions",
      "+test=held"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/tb/ambr_ref_pkg.sv",
  "macros": [
    "ambr_slice",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ambr_top/config.mk",
    "sdc": [
      "constraints/ambr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
