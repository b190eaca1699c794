{
  "top": "dms_home",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/dms_sync.sv",
    "rtl/dms_reset_sync.sv",
    "rtl/dms_clock_gate.sv",
    "rtl/dms_clock_or.sv",
    "rtl/dms_clock_mux.sv",
    "rtl/dms_occ.sv",
    "rtl/dms_reset.sv",
    "rtl/dms_fifo_ram.sv",
    "rtl/dms_bank_ram.sv",
    "rtl/dms_ingress.sv",
    "rtl/dms_window.sv",
    "rtl/dms_scheduler.sv",
    "rtl/dms_xbar_req.sv",
    "rtl/dms_bank.sv",
    "rtl/dms_xbar_rsp.sv",
    "rtl/dms_reply.sv",
    "rtl/dms_egress.sv",
    "rtl/dms_apb.sv",
    "rtl/dms_home.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dms_home_tb",
    "files": [
      "model/dms_model.sv",
      "tb/dms_home_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ordering",
      "+test=race",
      "+test=split",
      "+test=priority",
      "+test=resets",
      "+test=reset_sweep",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dms_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dms_home_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Micro Vector Processor Architectures",
      "Hyperscalar Processor Architecture: Performance of Software Pipelining"
    ]
  }
}
