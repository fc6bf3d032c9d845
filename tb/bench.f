rtl/common/omu_pkg.sv
rtl/common/omu_clock_gate.sv
rtl/common/omu_sram_256x128.sv
rtl/common/omu_sram_32x46.sv
rtl/slice/omu_alloc.sv
rtl/slice/omu_bank_arb.sv
rtl/slice/omu_coalesce.sv
rtl/slice/omu_descent.sv
rtl/slice/omu_hazard.sv
rtl/slice/omu_prune.sv
rtl/slice/omu_query.sv
rtl/slice/omu_root.sv
rtl/slice/omu_slice.sv
rtl/slice/omu_slice_in.sv
rtl/slice/omu_slice_out.sv
rtl/slice/omu_split.sv
rtl/slice/omu_update.sv
rtl/top/omu_dda.sv
rtl/top/omu_link_stage.sv
rtl/top/omu_qry.sv
rtl/top/omu_ray_in.sv
rtl/top/omu_ray_setup.sv
rtl/top/omu_reset_stage.sv
rtl/top/omu_rsp_merge.sv
rtl/top/omu_slice_queue.sv
rtl/top/omu_status.sv
rtl/top/omu_top.sv
rtl/top/omu_xbar.sv
tb/macros/fakeram_256x128.v
tb/macros/fakeram_32x46.v
tb/unit/slice_cells.sv
tb/omu_top_tb.sv
