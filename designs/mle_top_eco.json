{
  "top": "mle_top",
  "files": [
    "build/eco/src/rtl/top/*.v",
    "build/eco/src/rtl/tile/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mle_tb",
    "files": [
      "build/eco/src/model/mle_model.sv",
      "build/eco/src/tb/mle_tb_ahb.sv",
      "build/eco/src/tb/mle_tb_tap.sv",
      "build/eco/src/tb/mle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=resets",
      "+test=review",
      "+test=review_full",
      "+test=review2",
      "+test=models",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fit +seed=1",
      "+test=fit +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mle_model.sv",
  "macros": [
    "mle_tile",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc"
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
