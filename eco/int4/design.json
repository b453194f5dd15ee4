{
  "top": "wds",
  "files": [
    "build/int4/src/rtl/wds_pkg.sv",
    "build/int4/src/rtl/wds_sync.sv",
    "build/int4/src/rtl/wds_clock_gate.sv",
    "build/int4/src/rtl/wds_fifo_ram.sv",
    "build/int4/src/rtl/wds_bank_ram.sv",
    "build/int4/src/rtl/wds_ingress.sv",
    "build/int4/src/rtl/wds_header.sv",
    "build/int4/src/rtl/wds_aligner.sv",
    "build/int4/src/rtl/wds_extract.sv",
    "build/int4/src/rtl/wds_lane.sv",
    "build/int4/src/rtl/wds_steer.sv",
    "build/int4/src/rtl/wds_buffer.sv",
    "build/int4/src/rtl/wds_cdc.sv",
    "build/int4/src/rtl/wds_regs.sv",
    "build/int4/src/rtl/wds.sv"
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
      "build/int4/src/tb/wds_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/int4/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/int4/src/tests/cases/",
      "+test=latency +cases=build/int4/src/tests/cases/",
      "+test=errors +cases=build/int4/src/tests/cases/",
      "+test=errors +seed=2 +cases=build/int4/src/tests/cases/",
      "+test=sets +cases=build/int4/src/tests/cases/",
      "+test=backpressure +cases=build/int4/src/tests/cases/",
      "+test=ctrl +cases=build/int4/src/tests/cases/",
      "+test=ctrl +core_period_ns=3 +cases=build/int4/src/tests/cases/",
      "+test=core_reset +cases=build/int4/src/tests/cases/",
      "+test=cfg_reset +cases=build/int4/src/tests/cases/",
      "+test=both_resets +cases=build/int4/src/tests/cases/",
      "+test=test_mode +cases=build/int4/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/int4/src/model/wds_model.py",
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
