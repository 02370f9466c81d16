{
  "top": "csx_part",
  "files": [
    "rtl/gen/csx_sched_pkg.sv",
    "rtl/common/csx_pkg.sv",
    "rtl/common/csx_sync.sv",
    "rtl/common/csx_icg.sv",
    "rtl/common/csx_clkmux.sv",
    "rtl/common/csx_lockup.sv",
    "rtl/common/csx_sram_256x128.sv",
    "rtl/common/csx_sram_64x28.sv",
    "rtl/common/csx_march.sv",
    "rtl/part/csx_rotator.sv",
    "rtl/part/csx_quantizer.sv",
    "rtl/part/csx_dequantizer.sv",
    "rtl/part/csx_engine.sv",
    "rtl/part/csx_store.sv",
    "rtl/part/csx_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csx_part_tb",
    "files": [
      "tb/models/fakeram_fault_pkg.sv",
      "tb/models/fakeram_256x128.v",
      "tb/csx_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=deep",
      "+test=hammer",
      "+test=stress +seed=1",
      "+test=churn +seed=1",
      "+test=churn +seed=2",
      "+test=shuffle +seed=1",
      "+test=shuffle +seed=2",
      "+test=sparse +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csx_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csx_part_func.sdc"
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
