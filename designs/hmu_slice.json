{
  "top": "hmu_slice",
  "files": [
    "rtl/hmu_slice*.v",
    "rtl/hmu_ring_*.v",
    "rtl/hmu_sync.v",
    "rtl/hmu_sram_128x64.v",
    "rtl/hmu_clock_gate.v"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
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
      "rtl/murrelet_hmu.v",
      "rtl/hmu_top_*.v",
      "rtl/hmu_reset_sync.v",
      "rtl/hmu_ingress*.v",
      "rtl/hmu_sram_256x64.v",
      "tb/murrelet_hmu_tb.sv"
    ],
    "instance": "dut.u_slice0"
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/hmu_slice/config.mk",
    "sdc": [
      "flow/sdc/hmu_slice_func.sdc"
    ]
  }
}
