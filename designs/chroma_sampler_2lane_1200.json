{
  "top": "chroma_sampler_2lane",
  "files": [
    "rtl/chroma_sampler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/request_decoder.sv",
    "rtl/config_registers.sv",
    "rtl/fill_fifo.sv",
    "rtl/fill_stager.sv",
    "rtl/texel_store.sv",
    "rtl/gather_crossbar.sv",
    "rtl/coefficient_store.sv",
    "rtl/tap_sum.sv",
    "rtl/vertical_filter.sv",
    "rtl/horizontal_filter.sv",
    "rtl/color_matrix.sv",
    "rtl/chroma_sampler.sv",
    "rtl/chroma_sampler_2lane.sv"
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
      "tb/chroma_sampler_tb.sv"
    ],
    "inc": [],
    "defines": {
      "SAMPLER_LEVEL": "chroma_sampler_2lane"
    },
    "data": [
      "tests/cases/2lane/basic.vec",
      "tests/cases/2lane/config.vec",
      "tests/cases/2lane/extremes.vec",
      "tests/cases/2lane/clip.vec",
      "tests/cases/2lane/lanes.vec"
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
      "+test=vectors +vectors=tests/cases/2lane/basic.vec",
      "+test=vectors +vectors=tests/cases/2lane/config.vec +more_vectors=tests/cases/2lane/clip.vec",
      "+test=vectors +vectors=tests/cases/2lane/extremes.vec +more_vectors=tests/cases/2lane/lanes.vec"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chroma_sampler.py",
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