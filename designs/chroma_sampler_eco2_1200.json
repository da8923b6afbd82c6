{
  "top": "chroma_sampler",
  "files": [
    "build/eco2/src/rtl/chroma_sampler_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_cell.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sram_256x32.sv",
    "build/eco2/src/rtl/request_decoder.sv",
    "build/eco2/src/rtl/config_registers.sv",
    "build/eco2/src/rtl/fill_fifo.sv",
    "build/eco2/src/rtl/fill_stager.sv",
    "build/eco2/src/rtl/texel_store.sv",
    "build/eco2/src/rtl/gather_crossbar.sv",
    "build/eco2/src/rtl/coefficient_store.sv",
    "build/eco2/src/rtl/tap_sum.sv",
    "build/eco2/src/rtl/vertical_filter.sv",
    "build/eco2/src/rtl/horizontal_filter.sv",
    "build/eco2/src/rtl/color_matrix.sv",
    "build/eco2/src/rtl/chroma_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.832,
      "target_ns": 0.832
    },
    {
      "port": "clk_fill",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fill_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chroma_sampler_tb",
    "files": [
      "build/eco2/src/tb/chroma_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases/basic.vec",
      "build/eco2/src/tests/cases/config.vec",
      "build/eco2/src/tests/cases/extremes.vec",
      "build/eco2/src/tests/cases/clip.vec"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=workload +seed=2",
      "+test=slot_limit +seed=3",
      "+test=fills +seed=4",
      "+test=config +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fill +seed=7",
      "+test=reset_both +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=vectors +vectors=build/eco2/src/tests/cases/basic.vec",
      "+test=vectors +vectors=build/eco2/src/tests/cases/config.vec +more_vectors=build/eco2/src/tests/cases/clip.vec",
      "+test=vectors +vectors=build/eco2/src/tests/cases/extremes.vec"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/chroma_sampler.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
