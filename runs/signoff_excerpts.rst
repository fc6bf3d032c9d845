Sign-off report excerpts
========================

Status lines of the sign-off command's whole runs, with long lines cut at 160 characters and the build folder's path cut; notes are left out. The release runs of r30 are copied from the output of ``make -k signoff SIGNOFF_OPTIONS="-j 8 --release"`` on a clean checkout of commit 40210a7, beside the specification's lock, so the lock check ran. The ECO trial's runs of r31 are copied from the output of ``signoff run signoff/omu_slice_eco.toml -j 8 --record`` and ``signoff run signoff/omu_top_eco.toml -j 8 --record`` on the trial's results. The excerpts of release 1.1 (r27) are in this file's history at commit 40210a7.

omu_slice, r30 release run (layout of 40210a7, as 1f0fe2d)
----------------------------------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  crossings    2 of 2 items passed, 230 s
   PASS  rtl          6 of 6 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 327 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  corners      11 of 11 items passed, 329 s
   PASS  macros       11 of 11 items passed, 344 s
   PASS  coverage     3 of 3 items passed, 508 s
   PASS  exceptions   3 of 3 items passed, 721 s
   PASS  clocks       10 of 10 items passed, 722 s
   PASS  constrained  19 of 19 items passed, 722 s
   PASS  sdc          20 of 20 items passed, 722 s
   PASS  bench        15 of 15 items passed, 834 s
   PASS  routing      6 of 6 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  power        3 of 3 items passed, 1436 s
   PASS  gatesim      24 of 24 items passed, 1491 s
   PASS  mutants      2 of 2 items passed, 1575 s
   PASS  ir           2 of 2 items passed, 1637 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

omu_top, r30 release run (layout of 40210a7, as 1f0fe2d)
--------------------------------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 103 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 131 s
   PASS  rtl          6 of 6 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  bench        15 of 15 items passed, 503 s
   PASS  placement    4 of 4 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  grid         7 of 7 items passed, 637 s
   PASS  electrical   13 of 13 items passed, 655 s
   PASS  parasitics   3 of 3 items passed, 657 s
   PASS  slack        36 of 36 items passed, 659 s
   PASS  corners      11 of 11 items passed, 662 s
   PASS  macros       7 of 7 items passed, 685 s
   PASS  power        3 of 3 items passed, 810 s
   PASS  lvs          7 of 7 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  exceptions   3 of 3 items passed, 1043 s
   PASS  constrained  19 of 19 items passed, 1043 s
   PASS  clocks       10 of 10 items passed, 1044 s
   PASS  sdc          20 of 20 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1289 s
   PASS  routing      6 of 6 items passed, 1666 s
   PASS  mutants      2 of 2 items passed, 3220 s
   PASS  drc          3 of 3 items passed, 4119 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS omu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

omu_slice_eco, r31 ECO trial (patch eco/trial on the base of 40210a7)
---------------------------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  placement    4 of 4 items passed, 119 s
   PASS  frozen       5 of 5 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  corners      11 of 11 items passed, 227 s
   PASS  crossings    2 of 2 items passed, 235 s
   PASS  grid         7 of 7 items passed, 275 s
   PASS  lvs          7 of 7 items passed, 327 s
   PASS  bench        15 of 15 items passed, 449 s
   PASS  routing      6 of 6 items passed, 492 s
   PASS  rtl          6 of 6 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 497 s
   PASS  macros       11 of 11 items passed, 543 s
   PASS  exceptions   3 of 3 items passed, 572 s
   PASS  clocks       10 of 10 items passed, 572 s
   PASS  constrained  19 of 19 items passed, 573 s
   PASS  sdc          20 of 20 items passed, 573 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  power        3 of 3 items passed, 1737 s
   PASS  gatesim      24 of 24 items passed, 1756 s
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  ir           2 of 2 items passed, 1917 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

omu_top_eco, r31 ECO trial (patch eco/trial on the base of 40210a7)
-------------------------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    2 of 2 items passed, 124 s
   PASS  bench        15 of 15 items passed, 153 s
   PASS  rtl          6 of 6 items passed, 201 s
   PASS  frozen       9 of 9 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  placement    4 of 4 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 579 s
   PASS  electrical   13 of 13 items passed, 579 s
   PASS  slack        36 of 36 items passed, 585 s
   PASS  corners      11 of 11 items passed, 588 s
   PASS  power        3 of 3 items passed, 769 s
   PASS  grid         7 of 7 items passed, 784 s
   PASS  lvs          7 of 7 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 935 s
   PASS  macros       7 of 7 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  exceptions   3 of 3 items passed, 1094 s
   PASS  clocks       10 of 10 items passed, 1094 s
   PASS  constrained  19 of 19 items passed, 1094 s
   PASS  sdc          20 of 20 items passed, 1095 s
   PASS  routing      6 of 6 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 3093 s
   PASS  drc          3 of 3 items passed, 3885 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
