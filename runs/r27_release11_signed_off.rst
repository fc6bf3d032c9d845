Release 1.1 signed off
======================

One ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean
checkout of commit fcfc453, beside the lock, rebuilt both levels from
synthesis to GDS and ran both sign-offs, the scan shift and reset checks
and the project's checks. It took 98 minutes. Both levels give SIGNOFF
PASS. The release runs of both levels and ``make handoff`` then ran in the
same checkout, brought to commit 4fa19f5, which adds only the figures that
the first run recorded, so the layout was not rebuilt.

Against r24, three changes reach this run:

* The specification's die-area goals now follow release 1.1's outline:
  at most 24,660 um2 for the slice and 243,110 um2 for the die.
* The bench has new parts (converge and zsteps in corners, the partners
  run of the slice), and the workload runs of both levels are held to the
  specification's 2,000 updates per kcycle (run r26).
* The ECO routes, extracts and rechecks every slew round and buffers only
  the loads over the target (commit 745415a).

Verdicts
--------

============  ===============  =================================================
Level         Verdict          Run
============  ===============  =================================================
omu_slice     SIGNOFF PASS     ``make signoff``, 28 checks passed
omu_top       SIGNOFF PASS     ``make signoff``, 29 checks passed, the levels
                               check reading the slice's PASS
omu_slice     SIGNOFF PASS     ``signoff run --release``, 29 checks
                               passed, the record check among them
omu_top       SIGNOFF PASS     ``signoff run --release``, 30 checks
                               passed, the record check among them
============  ===============  =================================================

::

   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS omu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The throughput goal passes at 2,230 updates per kcycle at 8 descent
contexts, against 2,000. Every check's status line is in
``runs/signoff_excerpts.rst``.

Figures
-------

=====================================  ==================  ==================
Figure                                 omu_slice           omu_top
=====================================  ==================  ==================
setup slack, worst mode and corner     +57.8 ps            +120.3 ps
hold slack, worst mode and corner      +12.9 ps            +15.8 ps
worst slew, slow corner                231.5 ps            298.2 ps
static drop, worst rail                0.454%              1.205%
power                                  29.5 mW             243.4 mW
synthesis cells                        41,388              28,969
placed cells                           48,101              46,805
utilization                            52.04%              \-
die area                               24,604 um2          242,662 um2
coverage, lines and branches           99.0%, 98.1%        99.3%, 98.5%
mutants, all and control               96.7%, 100%         86.7%, 80%
=====================================  ==================  ==================

The slice is bit for bit the slice of r24 and r25 (GDS sha256
41cb3fd0...), because its ECO had no slew round to make. The top moved by
its ECO's slew buffers (GDS sha256 81833e88...), and its setup slack rose
from +90.9 to +120.3 ps.

The project's checks passed, 7 of 7, and their self-test, 10 of 10:

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
flat timing, both levels                   setup +43.1 ps, hold +13.0 ps
flat clock                                 insertion 565.6 ps, skew 76.9 ps
clock to the slice pins, inside            354.6 to 372.5 ps (400), 192.6 to 193.1 ps
                                           (200)
slice utilization                          52.04%
widest channel                             11.824 um
SLVT share                                 4.29% top, 3.05% in all
static drop over both levels               1.613% (2.5%)
link latency                               4 cycles each way, every slice
scan shift, both levels                    16 chains each, pass
reset in four states                       pass
=========================================  ===========================================

On the new top the slice pins keep 27.5 ps under the 400 ps split (26.4 ps
in r24), and the inside of the slice reaches 193.1 ps of its 200 ps, as in
r24, since the slice did not change. The spine's delay moved by up to 15
ps between routings in run r16, so the pin margin holds that much and a
half again.

The ECO's slew rounds
---------------------

Each slew round of the ECO is now routed, extracted and timed, every net
that it routed again is checked once more with ``scan_en`` free, and the
second stage makes up to three rounds and stops the flow if a net is
still over the target. The new check was first run on r25's top, whose
second stage had buffered a net at 479.7 ps and left it at 318.0 ps
against the top's target of 288 ps. Its driver sat between a near scan
input and a far buffer input, and a buffer that drove both loads left the
far wire as long as before, so three rounds gave the same figure and the
check stopped the flow:

::

   eco: round 3, net net1168 still over the target at 318.2 ps
   eco: net net1168 at 318.2 ps, over the target of 288 ps
   eco: 1 nets over the slew target after 3 rounds

A buffer now drives only the loads over the target. On r25's layout the
same net then passed in one round. In this run the first stage put 47
buffers on 47 nets, no net was over the target after its routing, and
the second stage had no round to make:

::

   eco: round 1, 47 buffers on 47 nets over the target
   eco: round 1, 17175 nets rechecked, 0 over the target, 0 over in all
   eco: no net over the target, no round needed

Sign-off's worst slew on the top is 298.2 ps at the slow corner, against
327.3 ps in r24.

Release runs
------------

Both release runs ran in the same checkout at commit 4fa19f5, whose
recorded figures they compare, one after the other: the top's in 55
minutes and the slice's in 25. Under the release bars the top's mutant
check again caught 26 of 30 (86.7%) and 16 of 20 in control logic, and
every recorded figure matched.

::

   signoff run -j 8 --release signoff/omu_top.toml --out build/signoff/release_top
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS omu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run -j 8 --release signoff/omu_slice.toml --out build/signoff/release_slice
   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` in the same checkout at commit 4fa19f5 wrote the 22
views of both levels, and every read-back passed: the timing views of
each level in the func mode at the three corners and in the shift mode at
the slow one, and both GDS files. The manifest names commit 4fa19f5 with
no difference in the work tree, and finds that both levels' sign-off
reports judged this layout:

::

   handoff_manifest: sign-off of omu_slice: PASS with 0 checks not run, judged this layout: yes, by the sums of build/omu_slice/final.def, build/omu_slice/final.gds
   handoff_manifest: sign-off of omu_top: PASS with 0 checks not run, judged this layout: yes, by the sums of build/omu_slice/final.gds, build/omu_top/final.def, build/omu_top/final.gds
   handoff_manifest: 22 files in build/handoff/MANIFEST.json

The layout pictures ``doc/layout.png`` and ``doc/layout_slice.png`` were
drawn from a build of the same layout (top GDS sha256 81833e88...).

Not run or open
---------------

* No check is waived and ``signoff/pending`` is empty.
* The top's control draw keeps four survivors (mutants 92, 94, 95 and 98,
  16 of 20), above its bar of 14, which were not analysed.
* The equivalence of the five remaining survivors rests on reading the
  RTL and on monitors (r26), not on a proof.
* The bench's twelve runs take about 57 s in all, over the 40 s that
  sign-off asks for, which slows gatesim and mutants.
* The slice's clock reaches 193.1 ps of its 200 ps inside, and the slice
  pins 372.5 ps of their 400 ps.
