{
  "top": "omu_slice",
  "files": [
    "rtl/common/omu_pkg.sv",
    "rtl/common/omu_clock_gate.sv",
    "rtl/common/omu_sram_256x128.sv",
    "rtl/common/omu_sram_32x46.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "omu_top_tb",
    "files": [
      "rtl/top/omu_reset_stage.sv",
      "rtl/top/omu_link_stage.sv",
      "rtl/top/omu_ray_in.sv",
      "rtl/top/omu_ray_setup.sv",
      "rtl/top/omu_dda.sv",
      "rtl/top/omu_slice_queue.sv",
      "rtl/top/omu_xbar.sv",
      "rtl/top/omu_qry.sv",
      "rtl/top/omu_rsp_merge.sv",
      "rtl/top/omu_status.sv",
      "rtl/top/omu_top.sv",
      "tb/omu_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": ["+test=workload +updates_floor=2000", "+test=config", "+test=origin", "+test=mapfull", "+test=queries",
                 "+test=splitprune", "+test=edges", "+test=backpressure", "+test=reset",
                 "+test=slices", "+test=corners", "+test=partners"]
  },
  "spec": "doc/interface.rst",
  "model": "model/omu_model.py",
  "macros": ["fakeram_256x128", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/omu_slice.func.sdc"]},
  "goal": {"figure": "bench_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
