Release runs on the layout of 53f1311
=====================================

After the clean-checkout sign-off of r17, the release bars were applied
to the same build of commit 53f1311, one level after the other, each in
an output folder of its own:

::

   signoff run -j 8 --release signoff/omu_slice.toml --out build/signoff/release_slice
   signoff run -j 8 --release signoff/omu_top.toml --out build/signoff/release_top

The slice passes them, with its record check comparing the figures that
r17 wrote and passing, so the figures repeat between the two runs. The
top fails them on the throughput goal alone, which the release bars do
not allow to stand open. Every other check of the top passes, its record
check included. The slice's run took 22 minutes, the top's 43, DRC 2,567
s of it.

Status lines, cut at 160 characters.

omu_slice
---------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  crossings    2 of 2 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  corners      11 of 11 items passed, 163 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  exceptions   3 of 3 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  clocks       10 of 10 items passed, 346 s
   PASS  sdc          20 of 20 items passed, 346 s
   PASS  macros       11 of 11 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 426 s
   PASS  rtl          6 of 6 items passed, 432 s
   PASS  bench        12 of 12 items passed, 443 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  drc          3 of 3 items passed, 677 s
   PASS  gatesim      18 of 18 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 779 s
   PASS  power        3 of 3 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1023 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

omu_top
-------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  crossings    2 of 2 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  bench        13 of 13 items passed, 89 s
   PASS  rtl          6 of 6 items passed, 92 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 322 s
   PASS  electrical   13 of 13 items passed, 345 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  corners      11 of 11 items passed, 359 s
   PASS  gatesim      20 of 20 items passed, 374 s
   PASS  grid         7 of 7 items passed, 383 s
   PASS  macros       7 of 7 items passed, 415 s
   PASS  power        3 of 3 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 538 s
   PASS  clocks       10 of 10 items passed, 538 s
   PASS  constrained  19 of 19 items passed, 538 s
   PASS  sdc          20 of 20 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 605 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  ir           2 of 2 items passed, 765 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 2567 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail throughput_margin_per_kcycle: -402 (at least 0) [open: the workload gives 1598 voxel updates per kcycle at 8 descent contexts, against the specific
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL omu_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is therefore signed off at the slice and not at the top. The
top's open item is listed in ``signoff/pending`` and in the README.
