{
  "top": "ndt_frontend",
  "files": [
    "rtl/common/*.sv",
    "rtl/frontend/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ndt_engine_tb",
    "files": [
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/ndt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_frontend",
    "plusargs": [
      "+test=workload",
      "+test=single_pair",
      "+test=three_hits",
      "+test=index_stress",
      "+test=cases",
      "+test=host",
      "+test=core_reset_stream",
      "+test=core_reset_iteration",
      "+test=fabric_reset",
      "+test=reset_together"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ndt_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ndt_frontend/config.mk",
    "sdc": [
      "constraints/ndt_frontend.sdc"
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
