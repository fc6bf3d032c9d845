Sign-off report excerpts
========================

Status lines of the sign-off command's whole runs in r24, copied from the output of ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean checkout of commit a27f023, with long lines cut at 160 characters. The checkout stood beside the specification's lock, so the lock check ran. Notes are left out.

omu_slice, r24 (layout of a27f023)
----------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  corners      11 of 11 items passed, 184 s
   PASS  crossings    2 of 2 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  macros       11 of 11 items passed, 480 s
   PASS  rtl          6 of 6 items passed, 543 s
   PASS  bench        14 of 14 items passed, 558 s
   PASS  exceptions   3 of 3 items passed, 625 s
   PASS  constrained  19 of 19 items passed, 625 s
   PASS  clocks       10 of 10 items passed, 626 s
   PASS  sdc          20 of 20 items passed, 626 s
   PASS  routing      6 of 6 items passed, 707 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  gatesim      22 of 22 items passed, 1078 s
   PASS  power        3 of 3 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 24604 (at most 21900) [open: the slice built at 52% utilization with the gather is 180 x 136.69 um, 24,604 um2, against the goal of 2
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN omu_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

omu_top, r24 (layout of a27f023)
--------------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  rtl          6 of 6 items passed, 209 s
   PASS  bench        15 of 15 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 423 s
   FAIL  electrical   11 of 13 items passed, 425 s
           fail slew/func/SS: 1 pins over; worst rebuffer4892/A 0.3273 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer4892/A 0.3273 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 428 s
   PASS  placement    4 of 4 items passed, 434 s
   PASS  corners      11 of 11 items passed, 437 s
   PASS  coverage     3 of 3 items passed, 499 s
   PASS  grid         7 of 7 items passed, 573 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  power        3 of 3 items passed, 677 s
   PASS  lvs          7 of 7 items passed, 688 s
   PASS  exceptions   3 of 3 items passed, 872 s
   PASS  clocks       10 of 10 items passed, 873 s
   PASS  constrained  19 of 19 items passed, 873 s
   PASS  sdc          20 of 20 items passed, 873 s
   PASS  macros       7 of 7 items passed, 887 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1115 s
   FAIL  mutants      1 of 2 items passed, 2816 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3264 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail omu_slice: build/signoff/omu_slice/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.4266e+05 (at most 2.175e+05) [open: the die that follows the 136.69 um slice by script is 828 x 293.07 um, 242,662 um2, against the
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL omu_top (not signed off): 25 passed; failed: mutants, electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

