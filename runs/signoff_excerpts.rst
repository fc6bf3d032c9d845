Sign-off report excerpts
========================

Status lines of the sign-off command's whole runs in r27, copied from the output of ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean checkout of commit fcfc453, with long lines cut at 160 characters and the build folder's path cut. The checkout stood beside the specification's lock, so the lock check ran. Notes are left out.

omu_slice, r27 (layout of fcfc453)
----------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  crossings    2 of 2 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  bench        15 of 15 items passed, 586 s
   PASS  routing      6 of 6 items passed, 633 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  macros       11 of 11 items passed, 638 s
   PASS  parasitics   3 of 3 items passed, 647 s
   PASS  electrical   13 of 13 items passed, 647 s
   PASS  slack        36 of 36 items passed, 649 s
   PASS  corners      11 of 11 items passed, 649 s
   PASS  coverage     3 of 3 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 1086 s
   PASS  constrained  19 of 19 items passed, 1087 s
   PASS  clocks       10 of 10 items passed, 1087 s
   PASS  sdc          20 of 20 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1413 s
   PASS  power        3 of 3 items passed, 1544 s
   PASS  gatesim      24 of 24 items passed, 1579 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  ir           2 of 2 items passed, 1729 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

omu_top, r27 (layout of fcfc453)
--------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  bench        15 of 15 items passed, 207 s
   PASS  rtl          6 of 6 items passed, 216 s
   PASS  grid         7 of 7 items passed, 390 s
   PASS  placement    4 of 4 items passed, 445 s
   PASS  parasitics   3 of 3 items passed, 456 s
   PASS  electrical   13 of 13 items passed, 457 s
   PASS  slack        36 of 36 items passed, 462 s
   PASS  corners      11 of 11 items passed, 464 s
   PASS  coverage     3 of 3 items passed, 493 s
   PASS  macros       7 of 7 items passed, 701 s
   PASS  power        3 of 3 items passed, 740 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 797 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  clocks       10 of 10 items passed, 804 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  sdc          20 of 20 items passed, 805 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  routing      6 of 6 items passed, 1245 s
   PASS  mutants      2 of 2 items passed, 2968 s
   PASS  drc          3 of 3 items passed, 3492 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

omu_top, r27 release run (commit 4fa19f5, same layout)
------------------------------------------------------

``signoff run -j 8 --release signoff/omu_top.toml``, in the same checkout after ``make signoff``.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  rtl          6 of 6 items passed, 179 s
   PASS  bench        15 of 15 items passed, 180 s
   PASS  placement    4 of 4 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 489 s
   PASS  grid         7 of 7 items passed, 506 s
   PASS  parasitics   3 of 3 items passed, 562 s
   PASS  electrical   13 of 13 items passed, 562 s
   PASS  slack        36 of 36 items passed, 566 s
   PASS  corners      11 of 11 items passed, 570 s
   PASS  macros       7 of 7 items passed, 634 s
   PASS  power        3 of 3 items passed, 663 s
   PASS  gatesim      24 of 24 items passed, 698 s
   PASS  lvs          7 of 7 items passed, 775 s
   PASS  exceptions   3 of 3 items passed, 940 s
   PASS  clocks       10 of 10 items passed, 940 s
   PASS  constrained  19 of 19 items passed, 940 s
   PASS  sdc          20 of 20 items passed, 940 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  routing      6 of 6 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 2720 s
   PASS  drc          3 of 3 items passed, 3314 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS omu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

omu_slice, r27 release run (commit 4fa19f5, same layout)
--------------------------------------------------------

``signoff run -j 8 --release signoff/omu_slice.toml``, after the top's release run.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  lvs          7 of 7 items passed, 194 s
   PASS  crossings    2 of 2 items passed, 229 s
   PASS  macros       11 of 11 items passed, 404 s
   PASS  parasitics   3 of 3 items passed, 424 s
   PASS  electrical   13 of 13 items passed, 424 s
   PASS  slack        36 of 36 items passed, 426 s
   PASS  corners      11 of 11 items passed, 431 s
   PASS  routing      6 of 6 items passed, 448 s
   PASS  bench        15 of 15 items passed, 452 s
   PASS  rtl          6 of 6 items passed, 487 s
   PASS  exceptions   3 of 3 items passed, 712 s
   PASS  constrained  19 of 19 items passed, 712 s
   PASS  clocks       10 of 10 items passed, 712 s
   PASS  sdc          20 of 20 items passed, 713 s
   PASS  coverage     3 of 3 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  power        3 of 3 items passed, 1207 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  mutants      2 of 2 items passed, 1386 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
