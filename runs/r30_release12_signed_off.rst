r30: release 1.2 signed off
===========================

One ``make -k signoff SIGNOFF_OPTIONS="-j 8 --release"`` on a clean
checkout of commit 40210a7, beside the lock, on a machine with an empty
build folder, rebuilt both levels from synthesis to GDS and ran both
sign-offs with the release bars, the scan shift and reset checks, the
self-test and the project's checks. It took 110 minutes. Both levels give
SIGNOFF PASS. ``make handoff`` then ran in the same checkout.

Commit 40210a7 holds the layout inputs of 1f0fe2d, which r29 signed off
and whose figures it recorded in ``runs/signoff.csv``: the commits between
them add only the recorded figures, the base checksums, pictures and
documents. The rebuild gave both levels' GDS bit for bit as
``eco/base.sha256`` records them (slice aec7b8cf..., top e1f57754...), so
the release runs judged r29's layout, and the record check compared their
figures with r29's.

Verdicts
--------

============  ===============  =================================================
Level         Verdict          Run
============  ===============  =================================================
omu_slice     SIGNOFF PASS     ``signoff run --release`` through ``make
                               signoff``, 29 checks passed, record 19 of 19
omu_top       SIGNOFF PASS     the same, 30 checks passed, record 20 of 20,
                               the levels check reading the slice's PASS
============  ===============  =================================================

::

   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS omu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks passed 8 of 8, their self-test 11 of 11, and the
scan shift of both levels and the reset check passed. Every check's
status line is in ``runs/signoff_excerpts.rst``.

Figures
-------

The figures equal r29's, as the layout does.

=====================================  ==================  ==================
Figure                                 omu_slice           omu_top
=====================================  ==================  ==================
setup slack, worst mode and corner     +69.3 ps            +46.1 ps
hold slack, worst mode and corner      +11.6 ps            +14.5 ps
worst slew, slow corner                276.9 ps            277.1 ps
static drop, worst rail                0.454%              1.205%
power                                  29.5 mW             243.6 mW
synthesis cells                        41,388              28,969
placed cells                           48,968              46,540
utilization                            52.40%              \-
die area                               24,604 um2          242,662 um2
coverage, lines and branches           99.0%, 98.1%        99.3%, 98.5%
mutants, all and control               96.7%, 100%         86.7%, 80%
=====================================  ==================  ==================

=========================================  ===========================================
Project check                              Result
=========================================  ===========================================
flat timing, both levels                   setup +51.1 ps, hold +13.0 ps
flat clock                                 insertion 578.5 ps, skew 69.5 ps
clock to the slice pins, inside            362.3 to 383.6 ps (400), 194.3 to 194.9 ps
                                           (200)
slice utilization                          52.40%
widest channel                             11.824 um
SLVT share                                 slice 4.31%, top 2.10%, all 4.08%
drop over both levels                      1.614%
link latency                               4 cycles, every slice, both links
spare modules                              slice 24 (624 cells), top 32 (832 cells)
=========================================  ===========================================

Hand-off
--------

``make handoff`` at 40210a7 wrote the 22 views, and every read-back
passed (both levels in func mode at each corner and in shift mode at the
slow corner, and both GDS files). The manifest names commit 40210a7, not
dirty, and both sign-off reports at PASS with no check left out, each
judging this layout by the sums of its DEF and GDS.

Figures that moved against release 1.1
--------------------------------------

The top's setup slack fell from +120.3 ps (r27) to +46.1 ps. Its worst
path now runs from the query port's ``qry_rsp_ready`` input into the
response merge's ``read_pointer[3]``. The same path had +171.7 ps in a
rebuild of release 1.1 from commit 4fa19f5, whose GDS equalled r27's bit
for bit at both levels (top 81833e88...), read with the same timing
session of the slow corner, and lost 120.6 ps:

====================================================  =========  =========
Part of the path                                      r27        r30
====================================================  =========  =========
port budget's reference, mean clock arrival           570.7 ps   588.2 ps
data path, input port to the register's D pin         271.1 ps   408.2 ps
of it, hold buffers in series on the input            1 (54 ps)  3 (107 ps)
capture clock at ``read_pointer[3]``                  485.8 ps   519.5 ps
slack                                                 +171.7 ps  +51.1 ps
====================================================  =========  =========

The input also feeds ``response_taken`` and ``qry_rsp_valid``, whose
clock arrives behind a clock gate, 96 ps after the reference in the slow
corner's hold timing (74 ps in r27). Hold repair at global routing and in the ECO stage
puts its buffers on the shared input net, so each one also delays the
setup path to the early-clocked read pointer. At the fast corner that
input's hold slack is +55.0 ps in r30 against +30.1 ps in r27, so the
buffers now exceed what hold needs, because the repair judged them on
earlier parasitics and clock arrivals. The later reference comes from the
top's clock trunk, whose two trunk buffers drive 6 and 15 fF more than
in r27, so that the logic column's branch starts 18 ps later. Why placement with the spare modules
moved the response merge's cells and the trunk's loads was not traced
further. The slack stays well above zero, so the layout was not changed.

The slice's worst slew rose from 231.5 ps to 276.9 ps, on the net from a
hold delay cell (``HB1xp67``, named ``rebuffer7160``) to
``rebuffer2423/A``, which has no counterpart in r27's slice. The top's
fell from 298.2 ps to 277.1 ps. The slice's SLVT share rose from 2.90%
to 4.31% and the top's fell from 4.29% to 2.10%, both far under 35%;
their cause was not traced.
