Sign-off report excerpts
========================

Status lines of the sign-off command's whole runs, with long lines cut at 160 characters and the build folder's path cut; notes are left out. The release runs of r39 are copied from the output of ``make -k signoff SIGNOFF_OPTIONS="-j 8 --release"`` on a clean checkout of commit 8ffbca5 with an empty build folder, beside the specification's lock, so the lock check ran; they rebuilt release 1.3's GDS bit for bit. The runs of r32 are copied from the output of ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean checkout of commit ba4928c, which first built that layout and recorded its figures. The ECO trial's runs of r38 are copied from the output of ``signoff run signoff/omu_slice_eco.toml -j 4 --record`` and ``signoff run signoff/omu_top_eco.toml -j 3 --record`` on the trial's results on release 1.3's base. The excerpts of r34 and of release 1.2's ECO trial (r31) are in this file's history at commit 8ffbca5.

omu_slice, r39 release run (layout of 8ffbca5, the GDS of ba4928c)
------------------------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    4 of 4 items passed, 75 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  macros       11 of 11 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  corners      11 of 11 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  rtl          6 of 6 items passed, 304 s
   PASS  bench        15 of 15 items passed, 352 s
   PASS  routing      6 of 6 items passed, 392 s
   PASS  exceptions   3 of 3 items passed, 665 s
   PASS  constrained  19 of 19 items passed, 665 s
   PASS  clocks       10 of 10 items passed, 665 s
   PASS  sdc          20 of 20 items passed, 665 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  power        3 of 3 items passed, 1406 s
   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  gatesim      24 of 24 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 1564 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

omu_top, r39 release run (layout of 8ffbca5, the GDS of ba4928c)
----------------------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    4 of 4 items passed, 122 s
   PASS  bench        15 of 15 items passed, 195 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  placement    4 of 4 items passed, 336 s
   PASS  parasitics   3 of 3 items passed, 552 s
   PASS  electrical   13 of 13 items passed, 552 s
   PASS  slack        36 of 36 items passed, 557 s
   PASS  corners      11 of 11 items passed, 563 s
   PASS  coverage     3 of 3 items passed, 564 s
   PASS  grid         7 of 7 items passed, 683 s
   PASS  gatesim      24 of 24 items passed, 805 s
   PASS  macros       7 of 7 items passed, 857 s
   PASS  power        3 of 3 items passed, 858 s
   PASS  lvs          7 of 7 items passed, 906 s
   PASS  exceptions   3 of 3 items passed, 977 s
   PASS  clocks       10 of 10 items passed, 978 s
   PASS  constrained  19 of 19 items passed, 978 s
   PASS  sdc          20 of 20 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  routing      6 of 6 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  drc          3 of 3 items passed, 3315 s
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

omu_slice_eco, r38 ECO trial (patch eco/trial on release 1.3's base)
--------------------------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  frozen       5 of 5 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 626 s
   PASS  parasitics   3 of 3 items passed, 628 s
   PASS  slack        36 of 36 items passed, 633 s
   PASS  corners      11 of 11 items passed, 636 s
   PASS  crossings    4 of 4 items passed, 638 s
   PASS  exceptions   3 of 3 items passed, 1168 s
   PASS  constrained  19 of 19 items passed, 1168 s
   PASS  clocks       10 of 10 items passed, 1168 s
   PASS  sdc          20 of 20 items passed, 1169 s
   PASS  rtl          6 of 6 items passed, 1444 s
   PASS  routing      6 of 6 items passed, 1580 s
   PASS  bench        15 of 15 items passed, 1586 s
   PASS  macros       11 of 11 items passed, 1638 s
   PASS  coverage     3 of 3 items passed, 1938 s
   PASS  power        3 of 3 items passed, 2124 s
   PASS  ir           2 of 2 items passed, 2368 s
   PASS  drc          3 of 3 items passed, 2966 s
   PASS  gatesim      24 of 24 items passed, 3323 s
   PASS  mutants      2 of 2 items passed, 3434 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

omu_top_eco, r38 ECO trial (patch eco/trial on release 1.3's base)
------------------------------------------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 181 s
   PASS  rtl          6 of 6 items passed, 271 s
   PASS  frozen       9 of 9 items passed, 378 s
   PASS  placement    4 of 4 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 712 s
   PASS  electrical   13 of 13 items passed, 713 s
   PASS  corners      11 of 11 items passed, 719 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  lvs          7 of 7 items passed, 999 s
   PASS  grid         7 of 7 items passed, 1010 s
   PASS  bench        15 of 15 items passed, 1135 s
   PASS  macros       7 of 7 items passed, 1318 s
   PASS  power        3 of 3 items passed, 1661 s
   PASS  routing      6 of 6 items passed, 1844 s
   PASS  coverage     3 of 3 items passed, 1973 s
   PASS  exceptions   3 of 3 items passed, 2134 s
   PASS  constrained  19 of 19 items passed, 2135 s
   PASS  clocks       10 of 10 items passed, 2135 s
   PASS  sdc          20 of 20 items passed, 2136 s
   PASS  ir           2 of 2 items passed, 2217 s
   PASS  gatesim      24 of 24 items passed, 2982 s
   PASS  mutants      2 of 2 items passed, 6590 s
   PASS  drc          3 of 3 items passed, 8431 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

