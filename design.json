{
  "top": "wds",
  "files": [
    "rtl/wds_pkg.sv",
    "rtl/wds_sync.sv",
    "rtl/wds_clock_gate.sv",
    "rtl/wds_fifo_ram.sv",
    "rtl/wds_bank_ram.sv",
    "rtl/wds_ingress.sv",
    "rtl/wds_header.sv",
    "rtl/wds_aligner.sv",
    "rtl/wds_extract.sv",
    "rtl/wds_lane.sv",
    "rtl/wds_steer.sv",
    "rtl/wds_buffer.sv",
    "rtl/wds_cdc.sv",
    "rtl/wds_regs.sv",
    "rtl/wds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wds_tb",
    "files": [
      "tb/wds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=errors +seed=2",
      "+test=sets",
      "+test=backpressure",
      "+test=ctrl",
      "+test=ctrl +core_period_ns=3",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wds_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_half_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
