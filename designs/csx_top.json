{
  "top": "csx_top",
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
    "rtl/part/csx_part.sv",
    "rtl/top/csx_crc32.sv",
    "rtl/top/csx_reset.sv",
    "rtl/top/csx_tap.sv",
    "rtl/top/csx_apb.sv",
    "rtl/top/csx_regs.sv",
    "rtl/top/csx_directory.sv",
    "rtl/top/csx_input.sv",
    "rtl/top/csx_packer.sv",
    "rtl/top/csx_parser.sv",
    "rtl/top/csx_readport.sv",
    "rtl/top/csx_top_bist.sv",
    "rtl/top/csx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_apb",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tck_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csx_tb",
    "files": [
      "tb/models/fakeram_fault_pkg.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x28.v",
      "tb/csx_ref_pkg.sv",
      "tb/csx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=frames,rate",
      "+test=directory",
      "+test=tckstop",
      "+test=bistmid",
      "+test=hammer",
      "+test=tones",
      "+test=resets,apbreset,tail",
      "+test=capture",
      "+test=bistabort",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "csx_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csx_top_func.sdc"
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
