First mutant run
================

The first ``signoff run signoff/omu_top.toml --only mutants,coverage`` on
commit 979f2d4 passed coverage (98 s) and stopped the mutant check at its
baseline after 323 s::

    error run: with no mutant on, run test=workload of omu_top_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL: voxel x 88 y 67 z 29
    reads 0000, expected an observed leaf (check entry 1)

The same run passes in Verilator and in the four-state simulator on the
source, so the RTL means one thing to the simulators and another to the
synthesis front end. Synthesis also warns of three reads past the end of
an array in the slice. The baseline must pass before any mutant counts.
