{
  "top": "kindula_ddc",
  "files": [
    "build/lp/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kindula_ddc_tb",
    "files": [
      "build/lp/src/tb/kindula_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case_dir=build/lp/src/tests/cases",
      "+test=ring +case_dir=build/lp/src/tests/cases",
      "+test=reset_ring +case_dir=build/lp/src/tests/cases",
      "+test=reset_both +case_dir=build/lp/src/tests/cases",
      "+test=reset_core +case_dir=build/lp/src/tests/cases",
      "+test=errors +case_dir=build/lp/src/tests/cases",
      "+test=settings +case_dir=build/lp/src/tests/cases",
      "+test=backpressure +case_dir=build/lp/src/tests/cases",
      "+test=limits +case_dir=build/lp/src/tests/cases",
      "+test=directed +case_dir=build/lp/src/tests/cases",
      "+test=merge +case_dir=build/lp/src/tests/cases",
      "+test=crossing +case_dir=build/lp/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lp/src/model/kindula_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
