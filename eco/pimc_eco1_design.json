{
  "top": "pimc",
  "files": [
    "build/pimc_eco1/src/rtl/pimc_schedule_pkg.sv",
    "build/pimc_eco1/src/rtl/pimc_rsqrt_table_pkg.sv",
    "build/pimc_eco1/src/rtl/pimc_clock_gate.sv",
    "build/pimc_eco1/src/rtl/pimc_macro_clock_gate.sv",
    "build/pimc_eco1/src/rtl/pimc_sync.sv",
    "build/pimc_eco1/src/rtl/pimc_reset_sync.sv",
    "build/pimc_eco1/src/rtl/pimc_sram_256x128.sv",
    "build/pimc_eco1/src/rtl/pimc_sram_256x32.sv",
    "build/pimc_eco1/src/rtl/pimc_sram_64x64.sv",
    "build/pimc_eco1/src/rtl/pimc_input.sv",
    "build/pimc_eco1/src/rtl/pimc_product.sv",
    "build/pimc_eco1/src/rtl/pimc_filter.sv",
    "build/pimc_eco1/src/rtl/pimc_capture.sv",
    "build/pimc_eco1/src/rtl/pimc_rsqrt.sv",
    "build/pimc_eco1/src/rtl/pimc_rotation_cell.sv",
    "build/pimc_eco1/src/rtl/pimc_sequencer.sv",
    "build/pimc_eco1/src/rtl/pimc_rotation_array.sv",
    "build/pimc_eco1/src/rtl/pimc_regport.sv",
    "build/pimc_eco1/src/rtl/pimc_config.sv",
    "build/pimc_eco1/src/rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=registers",
      "+test=core_reset +seed=11 +cases=full_load +reset_at=1000",
      "+test=port_reset +seed=12 +cases=full_load",
      "+test=both_resets +seed=13",
      "+test=restart",
      "+test=alignment +cases=alignment,enable_window",
      "+test=errors",
      "+test=mute",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/pimc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
