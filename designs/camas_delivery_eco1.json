{
  "top": "camas_delivery",
  "files": [
    "build/eco/rev1/rtl/delivery/*.v",
    "build/eco/rev1/rtl/common/camas_clock_gate.v",
    "build/eco/rev1/rtl/common/camas_rf_128x64.v",
    "build/eco/rev1/rtl/common/camas_rf_64x64.v",
    "build/eco/rev1/rtl/common/camas_ring_node.v",
    "build/eco/rev1/rtl/common/camas_sync.v"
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
    "top": "camas_delivery_tb",
    "files": [
      "build/eco/rev1/tb/camas_delivery_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=merge",
      "+test=merge +seed=2",
      "+test=registers",
      "+test=ordered",
      "+test=ordered +seed=2",
      "+test=reorder_full",
      "+test=full_lists",
      "+test=tokens",
      "+test=orphan",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=ring_reset"
    ]
  },
  "spec": "build/eco/rev1/doc/spec.rst",
  "model": "build/eco/rev1/model/camas_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/rev1/sim/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/eco/rev1/sim/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/camas_delivery/config.mk",
    "sdc": [
      "flow/sdc/camas_delivery_func.sdc"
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
