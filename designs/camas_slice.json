{
  "top": "camas_slice",
  "files": [
    "rtl/slice/*.v",
    "rtl/common/camas_clock_gate.v",
    "rtl/common/camas_rf_128x64.v",
    "rtl/common/camas_ring_node.v",
    "rtl/common/camas_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "camas_slice_tb",
    "files": [
      "tb/camas_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=traffic",
      "+test=mixed",
      "+test=pins",
      "+test=rates",
      "+test=shares",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=drops",
      "+test=timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/camas_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/camas_slice/config.mk",
    "sdc": [
      "flow/sdc/camas_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
