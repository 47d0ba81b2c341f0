{
  "top": "rhodolite_occ",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_sync.sv",
    "rtl/occ_reset_sync.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sram_256x128.sv",
    "rtl/occ_sram_256x64.sv",
    "rtl/occ_recip_seed.sv",
    "rtl/occ_depth_in.sv",
    "rtl/occ_reproject_multiply.sv",
    "rtl/occ_reproject.sv",
    "rtl/occ_splat.sv",
    "rtl/occ_crossbar.sv",
    "rtl/occ_bank.sv",
    "rtl/occ_retire.sv",
    "rtl/occ_dilate.sv",
    "rtl/occ_compare.sv",
    "rtl/occ_config.sv",
    "rtl/occ_status.sv",
    "rtl/occ_cdc_config.sv",
    "rtl/occ_cdc_status.sv",
    "rtl/occ_ahb_regs.sv",
    "rtl/rhodolite_occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "occ_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/fakeram_256x64.sv",
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=helmet",
      "+test=edges",
      "+test=rows",
      "+test=core_reset +seed=2",
      "+test=bus_reset +seed=3",
      "+test=commits +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=registers",
      "+test=framing"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "OCC_TB_BANKS=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/occ_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/occ_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
