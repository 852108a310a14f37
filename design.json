{
  "top": "are_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/tracker/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "are_top_tb",
    "files": [
      "tests/models/ICGx1_ASAP7_75t_R.v",
      "tb/are_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reuse",
      "+test=backpressure",
      "+test=loss",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=replay_limit",
      "+test=errors",
      "+test=arith"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/are_model.py",
  "macros": [
    "are_lane",
    "are_tracker",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/are_top/config.mk",
    "sdc": [
      "constraints/are_top.sdc"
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
