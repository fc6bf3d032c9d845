Sign-off report excerpts
========================

Status lines of the sign-off command's whole runs in r17, copied from the output of ``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean checkout of commit 53f1311, with long lines cut at 160 characters. The checkout stood beside the specification's lock, so the lock check ran.

omu_slice, r17 (layout of 53f1311)
----------------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  corners      11 of 11 items passed, 159 s
   PASS  placement    4 of 4 items passed, 163 s
   PASS  crossings    2 of 2 items passed, 296 s
   PASS  rtl          6 of 6 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  macros       11 of 11 items passed, 480 s
   PASS  bench        12 of 12 items passed, 481 s
   PASS  exceptions   3 of 3 items passed, 622 s
   PASS  clocks       10 of 10 items passed, 622 s
   PASS  constrained  19 of 19 items passed, 622 s
   PASS  sdc          20 of 20 items passed, 623 s
   PASS  coverage     3 of 3 items passed, 795 s
   PASS  routing      6 of 6 items passed, 799 s
   PASS  gatesim      18 of 18 items passed, 809 s
   PASS  drc          3 of 3 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 929 s
   PASS  power        3 of 3 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1192 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

omu_top, r17 (layout of 53f1311)
--------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    2 of 2 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        13 of 13 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  grid         7 of 7 items passed, 417 s
   PASS  parasitics   3 of 3 items passed, 430 s
   PASS  electrical   13 of 13 items passed, 437 s
   PASS  slack        36 of 36 items passed, 439 s
   PASS  corners      11 of 11 items passed, 442 s
   PASS  macros       7 of 7 items passed, 459 s
   PASS  gatesim      20 of 20 items passed, 483 s
   PASS  power        3 of 3 items passed, 552 s
   PASS  exceptions   3 of 3 items passed, 756 s
   PASS  clocks       10 of 10 items passed, 756 s
   PASS  constrained  19 of 19 items passed, 756 s
   PASS  sdc          20 of 20 items passed, 757 s
   PASS  lvs          7 of 7 items passed, 769 s
   PASS  routing      6 of 6 items passed, 872 s
   PASS  ir           2 of 2 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail throughput_margin_per_kcycle: -402 (at least 0) [open: the workload gives 1598 voxel updates per kcycle at 8 descent contexts, against the specific
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN omu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
