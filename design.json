{
  "top": "ambr_top",
  "files": [
    "rtl/common/ambr_pkg.sv",
    "rtl/common/ambr_clock_gate.sv",
    "rtl/mem/slc_session_ram.sv",
    "rtl/mem/slc_bearer_ram.sv",
    "rtl/mem/slc_desc_ram.sv",
    "rtl/slice/slc_ingress.sv",
    "rtl/slice/slc_issue.sv",
    "rtl/slice/slc_bucket.sv",
    "rtl/slice/slc_bqm.sv",
    "rtl/slice/slc_dstore.sv",
    "rtl/slice/slc_wheel.sv",
    "rtl/slice/slc_drr.sv",
    "rtl/slice/slc_egress.sv",
    "rtl/slice/slc_cfg.sv",
    "rtl/slice/ambr_slice.sv",
    "rtl/top/ambr_fifo.sv",
    "rtl/top/ambr_skid.sv",
    "rtl/top/ambr_event_counter.sv",
    "rtl/top/ambr_reset.sv",
    "rtl/top/ambr_ingress.sv",
    "rtl/top/ambr_egress_column.sv",
    "rtl/top/ambr_egress.sv",
    "rtl/top/ambr_axi.sv",
    "rtl/top/ambr_config.sv",
    "rtl/top/ambr_tick.sv",
    "rtl/top/ambr_pbw_pipe.sv",
    "rtl/top/ambr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "axi_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ambr_top_tb",
    "files": ["tb/ambr_ref_pkg.sv", "tb/ambr_top_tb.sv"],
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
  "spec": "doc/specification.rst",
  "model": "tb/ambr_ref_pkg.sv",
  "macros": ["ambr_slice", "fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ambr_top/config.mk", "sdc": ["constraints/ambr_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
