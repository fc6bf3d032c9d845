Sign-off report excerpts
========================

Status lines of the sign-off command's whole runs, copied from its output, with long lines cut at 160 characters. The top's run read the pending list before its electrical and ir rows were added, so it reports them as failures.

omu_slice, r08 (layout of fc7f8d3)
----------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  crossings    2 of 2 items passed, 516 s
   PASS  electrical   13 of 13 items passed, 591 s
   PASS  parasitics   3 of 3 items passed, 592 s
   PASS  slack        36 of 36 items passed, 594 s
   PASS  corners      11 of 11 items passed, 594 s
   PASS  rtl          6 of 6 items passed, 966 s
   PASS  routing      6 of 6 items passed, 998 s
   PASS  macros       11 of 11 items passed, 1075 s
   PASS  bench        12 of 12 items passed, 1203 s
   PASS  power        3 of 3 items passed, 1276 s
   PASS  coverage     3 of 3 items passed, 1324 s
   PASS  exceptions   3 of 3 items passed, 1462 s
   PASS  clocks       10 of 10 items passed, 1463 s
   PASS  constrained  19 of 19 items passed, 1463 s
   PASS  sdc          20 of 20 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 1497 s
   PASS  gatesim      18 of 18 items passed, 1547 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  mutants      2 of 2 items passed, 1881 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

omu_top, r09 (layout of 1402a2a)
--------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 63 s
   PASS  crossings    2 of 2 items passed, 80 s
   PASS  rtl          6 of 6 items passed, 162 s
   PASS  placement    4 of 4 items passed, 296 s
   PASS  grid         7 of 7 items passed, 302 s
   PASS  bench        12 of 12 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 393 s
   FAIL  electrical   11 of 13 items passed, 394 s
           fail slew/func/SS: 1 pins over; worst g_link[7].u_first.request_lane1_out[14]$_DFF_P_/D 0.3212 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst g_link[7].u_first.request_lane1_out[14]$_DFF_P_/D 0.3212 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 395 s
   PASS  corners      11 of 11 items passed, 400 s
   PASS  macros       7 of 7 items passed, 405 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  power        3 of 3 items passed, 668 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  exceptions   3 of 3 items passed, 787 s
   PASS  clocks       10 of 10 items passed, 787 s
   PASS  constrained  19 of 19 items passed, 787 s
   PASS  sdc          20 of 20 items passed, 787 s
   PASS  gatesim      18 of 18 items passed, 938 s
   FAIL  ir           1 of 2 items passed, 990 s
           fail drop/VSS: 3.3219 % (at most 1.75), 23.3 mV at u_slice_2 (489.234, 88.91)
   OPEN  mutants      1 of 2 items passed, 3728 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/omu/build/signoff/omu_top/mutants/mutants.cs
   PASS  drc          3 of 3 items passed, 4568 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail throughput_margin_per_kcycle: -832 (at least 0) [open: the workload gives 1168 voxel updates per kcycle at 8 descent contexts, against the specific
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL omu_top (not signed off): 25 passed; failed: ir, electrical; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record
