{
  "top": "omu_top",
  "files": [
    "rtl/common/omu_pkg.sv",
    "rtl/common/omu_clock_gate.sv",
    "rtl/common/omu_sram_256x128.sv",
    "rtl/common/omu_sram_32x46.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "omu_top_tb",
    "files": ["tb/omu_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +updates_floor=2000", "+test=config", "+test=origin", "+test=mapfull", "+test=queries",
                 "+test=splitprune", "+test=edges", "+test=backpressure", "+test=reset",
                 "+test=slices", "+test=prunerace", "+test=corners"]
  },
  "spec": "doc/interface.rst",
  "model": "model/omu_model.py",
  "macros": ["fakeram_256x128", "fakeram_32x46", "omu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/omu_top.func.sdc"]},
  "goal": {"figure": "bench_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
