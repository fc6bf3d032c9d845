Release 1.1 sign-off from a clean checkout
==========================================

One ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean
checkout of commit a27f023, beside the lock, rebuilt both levels from
synthesis to GDS with the gather and the update queues (r22), the slice at
180 x 136.69 um and the die at 828 x 293.07 um, and ran both sign-offs,
the scan shift and reset checks and the project's checks. It took 84
minutes.

Verdicts
--------

============  ===============  =================================================
Level         Verdict          Open or failed
============  ===============  =================================================
omu_slice     SIGNOFF OPEN     goals: die area 24,604 um2 (at most 21,900),
                               pending
omu_top       SIGNOFF FAIL     mutants 83.3% (at least 85%); electrical, one
                               pin at 327.3 ps slew (at most 320 ps); open:
                               die area 242,662 um2 (at most 217,500), and
                               levels, since the slice is OPEN
============  ===============  =================================================

The throughput goal passes: ``bench_updates_per_kcycle`` is 2,230 at 8
descent contexts, against 2,000.

::

   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 24604 (at most 21900) [open: ...]
   SIGNOFF OPEN omu_slice (not signed off): 27 passed; open: goals
   FAIL  electrical   11 of 13 items passed, 425 s
           fail slew/func/SS: 1 pins over; worst rebuffer4892/A 0.3273 ns (at most 0.32)
   FAIL  mutants      1 of 2 items passed, 2816 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 2.4266e+05 (at most 2.175e+05) [open: ...]
   SIGNOFF FAIL omu_top (not signed off): 25 passed; failed: mutants, electrical; open: levels, goals

Figures
-------

=====================================  ==================  ==================
Figure                                 omu_slice           omu_top
=====================================  ==================  ==================
setup slack, worst mode and corner     +57.8 ps            +90.9 ps
hold slack, worst mode and corner      +12.9 ps            +16.3 ps
static drop, worst rail                0.454%              1.205%
power                                  29.5 mW             243.4 mW
synthesis cells                        41,388              28,969
placed cells                           48,101              46,794
utilization                            52.04%              \-
die area                               24,604 um2          242,662 um2
coverage, lines and branches           98.8%, 97.3%        99.3%, 98.4%
mutants, all and control               93.3%, 85%          83.3%, 80%
=====================================  ==================  ==================

The project's checks passed, 7 of 7, and their self-test, 10 of 10:

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
flat timing, both levels                   setup +43.1 ps, hold +13.0 ps
flat clock                                 insertion 566.7 ps, skew 77.4 ps
clock to the slice pins, inside            355.3 to 373.6 ps (400), 192.6 to 193.1 ps
                                           (200)
slice utilization                          52.04%
widest channel                             11.824 um
SLVT share                                 2.90% slice, 4.30% top, 3.05% in all
static drop over both levels               1.613% (2.5%)
link latency                               4 cycles each way, every slice
scan shift, both levels                    16 chains each, pass
reset in four states                       pass
=========================================  ===========================================

The slice pins keep 26.4 ps under the 400 ps split, against 27.6 ps in
release 1.0. The spine's delay moved by up to 15 ps between routings in
run r16, so that margin holds about one such move and a half.

Causes and fixes
----------------

The slew miss lay on a branch of the scan enable tree to a far link
station. The ECO's slew rounds time the func mode with ``scan_en`` held at
0, and that case analysis leaves the scan enable nets constant, so their
slews were never checked. The rounds now free ``scan_en`` for the check
(commit 8613610). A first attempt that lowered the rounds' target to
288 ps instead buffered other nets and left one at 411 ps, and was
reverted. On the rebuilt top, sign-off's electrical and slack checks pass
(run r25).

The top's mutant check misses by one mutant. Two survivors change only
cycles (a merge-target compare held at 1 in slice 3's window and a sibling
compare in slice 4's lock table), one is slice 3's ready bit in its first
response station, which every slice raises in the same cycle, one is a
traverser's step flag, and one is a prune engine's context bit in slice 1.
The everyslice part of the corners run was added for the window and
prune survivors of an earlier draw and caught the window's count
mutant. A later version that puts the pruning hit behind other hits, so
that prunes fall to odd contexts, hangs on a prune engine that records only
even contexts, but did not catch the drawn mutant of slice 1 (its
mutant-only run gave 25 of 30 again). The check stays in
``signoff/pending``.

The slice's five survivors (93.3%, passing) are a bit of the partner's
miss terms, an intake condition in the contexts, the allocator's bank
choice, and two write conditions of the gather's pair table, which only
change which entries are gathered. None has a catching case yet.
