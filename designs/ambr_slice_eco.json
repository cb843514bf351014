{
  "top": "ambr_slice",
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
    "build/eco/src/rtl/slice/ambr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ambr_slice_tb",
    "files": [
      "build/eco/src/tb/ambr_ref_pkg.sv",
      "build/eco/src/tb/ambr_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=bucket",
      "+test=workload",
      "+test=race",
      "+test=init",
      "+test=idle",
      "+test=limits",
      "+test=held",
      "+test=drr",
      "+test=overhead",
      "+test=random",
      "+test=wheel",
      "+test=dense"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/tb/ambr_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ambr_slice/config.mk",
    "sdc": [
      "constraints/ambr_slice.func.sdc"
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
