Sign-off report excerpts
========================

Status lines of the sign-off command's whole runs, with long lines cut at 160 characters and the build folder's path cut; notes are left out. The runs of r32 are copied from the output of ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean checkout of commit ba4928c, beside the specification's lock, so the lock check ran. The release runs of r34 are copied from the output of ``make -k signoff SIGNOFF_OPTIONS="-j 8 --release"`` in the same checkout at commit 0ceb4c4, whose layout inputs are those of ba4928c. The ECO trial's runs of r31 are copied from the output of ``signoff run signoff/omu_slice_eco.toml -j 8 --record`` and ``signoff run signoff/omu_top_eco.toml -j 8 --record`` on the trial's results on release 1.2's base. The excerpts of release 1.2 (r30) are in this file's history at commit 1de3c5a.

omu_slice, r34 release run (layout of 0ceb4c4, as ba4928c)
----------------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 22 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  crossings    4 of 4 items passed, 76 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 240 s
   PASS  slack        36 of 36 items passed, 241 s
   PASS  corners      11 of 11 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 341 s
   PASS  bench        15 of 15 items passed, 411 s
   PASS  exceptions   3 of 3 items passed, 469 s
   PASS  clocks       10 of 10 items passed, 469 s
   PASS  constrained  19 of 19 items passed, 469 s
   PASS  sdc          20 of 20 items passed, 469 s
   PASS  routing      6 of 6 items passed, 486 s
   PASS  rtl          6 of 6 items passed, 488 s
   PASS  macros       11 of 11 items passed, 513 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  power        3 of 3 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1210 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

omu_top, r34 release run (layout of 0ceb4c4, as ba4928c)
--------------------------------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  crossings    4 of 4 items passed, 82 s
   PASS  rtl          6 of 6 items passed, 119 s
   PASS  bench        15 of 15 items passed, 173 s
   PASS  grid         7 of 7 items passed, 326 s
   PASS  placement    4 of 4 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  macros       7 of 7 items passed, 436 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  electrical   13 of 13 items passed, 461 s
   PASS  corners      11 of 11 items passed, 463 s
   PASS  slack        36 of 36 items passed, 464 s
   PASS  power        3 of 3 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  lvs          7 of 7 items passed, 647 s
   PASS  exceptions   3 of 3 items passed, 774 s
   PASS  constrained  19 of 19 items passed, 774 s
   PASS  clocks       10 of 10 items passed, 775 s
   PASS  sdc          20 of 20 items passed, 775 s
   PASS  ir           2 of 2 items passed, 800 s
   PASS  routing      6 of 6 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  drc          3 of 3 items passed, 2801 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS omu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

omu_slice, r32 recording run (layout of ba4928c)
------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  corners      11 of 11 items passed, 274 s
   PASS  crossings    4 of 4 items passed, 311 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  rtl          6 of 6 items passed, 440 s
   PASS  bench        15 of 15 items passed, 484 s
   PASS  routing      6 of 6 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 708 s
   PASS  constrained  19 of 19 items passed, 709 s
   PASS  clocks       10 of 10 items passed, 709 s
   PASS  sdc          20 of 20 items passed, 709 s
   PASS  macros       11 of 11 items passed, 853 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  power        3 of 3 items passed, 1438 s
   PASS  gatesim      24 of 24 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  ir           2 of 2 items passed, 1624 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

omu_top, r32 recording run (layout of ba4928c)
----------------------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  crossings    4 of 4 items passed, 125 s
   PASS  rtl          6 of 6 items passed, 201 s
   PASS  bench        15 of 15 items passed, 230 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  grid         7 of 7 items passed, 453 s
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  parasitics   3 of 3 items passed, 576 s
   PASS  electrical   13 of 13 items passed, 576 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  corners      11 of 11 items passed, 582 s
   PASS  macros       7 of 7 items passed, 611 s
   PASS  power        3 of 3 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 830 s
   PASS  lvs          7 of 7 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 1008 s
   PASS  clocks       10 of 10 items passed, 1008 s
   PASS  constrained  19 of 19 items passed, 1008 s
   PASS  sdc          20 of 20 items passed, 1008 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  routing      6 of 6 items passed, 1331 s
   PASS  mutants      2 of 2 items passed, 2553 s
   PASS  drc          3 of 3 items passed, 3138 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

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
