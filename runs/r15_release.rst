Release runs
============

After the clean-checkout sign-off of r14, the release bars were applied to
the same build of commit 1be2d95:

::

   signoff run -j 4 --release signoff/omu_slice.toml --out build/signoff/release_slice

The slice passes them. Its status lines, cut at 160 characters, without
the lock line, which is not applicable in a clean checkout:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 124 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 336 s
   PASS  electrical   13 of 13 items passed, 336 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  corners      11 of 11 items passed, 336 s
   PASS  placement    4 of 4 items passed, 399 s
   PASS  macros       11 of 11 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 572 s
   PASS  crossings    2 of 2 items passed, 606 s
   PASS  exceptions   3 of 3 items passed, 676 s
   PASS  constrained  19 of 19 items passed, 676 s
   PASS  clocks       10 of 10 items passed, 676 s
   PASS  sdc          20 of 20 items passed, 677 s
   PASS  routing      6 of 6 items passed, 909 s
   PASS  coverage     3 of 3 items passed, 952 s
   PASS  bench        12 of 12 items passed, 970 s
   PASS  power        3 of 3 items passed, 1099 s
   PASS  gatesim      18 of 18 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 1476 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check, not applicable in r14 where the figures were written,
compares them here and passes, so the figures repeat between the two runs.

The top's release run on the same build was made afterwards:

::

   signoff run -j 8 --release signoff/omu_top.toml --out build/signoff/release_top

It ends in SIGNOFF FAIL, with 28 checks passed. The release bars turn
the open throughput goal into a failure, and nothing else fails. Its
last lines, cut at 160 characters:

::

   PASS  mutants      2 of 2 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 2343 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail throughput_margin_per_kcycle: -402 (at least 0) [open: the workload gives 1598 voxel updates per kcycle at 8 descent contexts, against the specific
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL omu_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

With eight cores the whole run took 39 minutes, DRC 2,343 s of it. The
layout of 1be2d95 was then replaced by that of r17, whose release runs
are in r18.
