{
  "top": "alpm",
  "files": [
    "build/alpm_metal/src/rtl/common/*.sv",
    "build/alpm_metal/src/rtl/slice/*.sv",
    "build/alpm_metal/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alpm_tb",
    "files": [
      "build/alpm_metal/src/tb/alpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=split_merge",
      "+test=interlock",
      "+test=slot_errors",
      "+test=tag_installed",
      "+test=queue_full",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=idle_commit",
      "+test=random +seed=1",
      "+test=pivot_select"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "alpm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/metal.mk",
    "sdc": [
      "constraints/alpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
