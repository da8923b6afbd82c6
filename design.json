{
  "top": "chroma_sampler",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "clk_fill", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fill_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/chroma_sampler.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_gpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
