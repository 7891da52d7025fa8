{
  "top": "camas_evs",
  "files": [
    "build/eco/rev2/rtl/top/*.v",
    "build/eco/rev2/rtl/slice/*.v",
    "build/eco/rev2/rtl/delivery/*.v",
    "build/eco/rev2/rtl/common/*.v"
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
    "top": "camas_tb",
    "files": [
      "build/eco/rev2/tb/camas_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=single_parallel",
      "+test=single_atomic",
      "+test=atomic_pins",
      "+test=ordered",
      "+test=ordered_slow",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=shares",
      "+test=config",
      "+test=orphan",
      "+test=full_lists"
    ]
  },
  "spec": "build/eco/rev2/doc/spec.rst",
  "model": "build/eco/rev2/model/camas_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/rev2/sim/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/eco/rev2/sim/fakeregfile_64x64.v"
    },
    {
      "name": "camas_slice",
      "model": "build/eco/rev2/rtl/slice/camas_slice.v"
    },
    {
      "name": "camas_delivery",
      "model": "build/eco/rev2/rtl/delivery/camas_delivery.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/camas_evs/config.mk",
    "sdc": [
      "flow/sdc/camas_evs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delivery_mevents_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
