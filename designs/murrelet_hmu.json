{
  "top": "murrelet_hmu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "spec": "doc/interface.rst",
  "model": "model/hmu_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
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
    "top": "murrelet_hmu_tb",
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=filter",
      "+test=quota",
      "+test=backtoback",
      "+test=report",
      "+test=reset",
      "+test=ringreset",
      "+test=registers",
      "+test=mixed",
      "+test=idle",
      "+test=carryreset"
    ],
    "files": [
      "tb/murrelet_hmu_tb.sv"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "hmu_ingress",
    "hmu_slice"
  ],
  "flow": {
    "config": "flow/murrelet_hmu/config.mk",
    "sdc": [
      "flow/sdc/murrelet_hmu_func.sdc"
    ]
  }
}
