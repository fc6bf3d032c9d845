Clock split
===========

The flat clock check of r14 missed the plan's split inside the slice:
the slices' trees took 200.5 ps from the slice clock pin to the latest
sink, against 200 ps. This record finds the cause, fixes it, and then
fixes what the fix moved at the top. Each trial rebuilt the changed
level from the committed flow on the same RTL (4d26ebb) and was judged
by the flat clock and flat timing checks; the kept state was also judged
by sign-off runs with ``--only``. The kept changes are in commit 9a1ecf0.

Cause inside the slice
----------------------

The routed slice of r14 was timed alone at the slow corner, each sink
midway between its early and late arrival and counted from the root
buffer's input, as the flat check counts it. Of 7,021 sinks, the latest
were the 128 flops behind the clock gate of update port 1's buffer, at
200.2 to 202.7 ps, and bank 2's SRAM at 202.7 ps. The other 36 gated
branches ended at 188 to 199 ps, the free flops at 184 to 202 ps. The
latest branch:

==================================  ==========================  ===========
Stage                               Cell                        Late delay
==================================  ==========================  ===========
root and three tree levels          BUFx24 and BUFx12f, SLVT    about 25 ps each
clock gate                          ICGx1, RVT                  39 ps
gated tree, two levels              BUFx24 and BUFx12f, SLVT    27 and 25 ps
==================================  ==========================  ===========

The tree builder had balanced the free flops against the gated branches
by adding levels under them, so the whole tree was as deep as its
slowest gated branch, and the RVT gate was that branch's slowest stage.
Synthesis maps every gate to the RVT cell, while every tree buffer is
SLVT.

Fix: the tree stage gives each clock gate the SLVT flavour of its size
before the tree is built (37 gates), so the tree builder balances
against the faster gates.

=========================================  ====================  ====================
Figure                                     r14                   SLVT gates
=========================================  ====================  ====================
latest sink at the tree stage, late        230.3 ps              213.6 ps
SRAM clock pins at the tree stage, late    223.3 to 227.4 ps     195.9 to 204.2 ps
cell area at the tree stage                11,506 um2            11,465 um2
latest sink, routed slice alone            202.7 ps              183.5 ps
routed utilization                         53.16%                52.89%
flow's setup and hold slack, extracted     +47.7 ps, +14.2 ps    +33.0 ps, +13.4 ps
=========================================  ====================  ====================

Setup fell because the gated flops now launch later than the free flops
they feed, relative to each other; the worst path runs from update port
3's delta register, behind its gate, through the descent's adder chain to
a free register. A slice run of the timing groups (``--only
parasitics,electrical,slack,corners,clocks,placement``) passed with
+40.7 ps of setup and +13.3 ps of hold, and its clock checks passed.

What the fix moved at the top
-----------------------------

The top was rebuilt on the new slice's views with no change of its own.
Inside the slices the tree was now 181.3 ps, but clk reached four slice
pins at 400.8 to 401.2 ps, against 400. The spine had not changed, yet
its routed delay had: stage by stage, the west branch's two buffers read
5 and 14 ps more than in r14. The router had written the spine's nets at
the minimum width (it does not keep the double-width rule on M2 to M7),
and had woven them round each other: the trunk, the west branch, both
west column runs and the run to the logic column all stood on one lane
of the channel, and the west branch's first net took 58 M6 pieces where
r14's took 7. With every run on one lane, the west slices' pins read 29
to 42 ps later than the east slices', where the tree is symmetric.

Trials, each a top rebuild from placement:

========================================================  ===============  ========  =========  ======  ========================================
Top change                                                clk to pins      Inside    Insertion  Skew    Outcome
========================================================  ===============  ========  =========  ======  ========================================
none                                                      359.1 to 401.2   181.3     582.4      71.1    four pins miss
BUFx24 spine buffers                                      390.6 to 425.8   181.3     607.1      68.9    worse: larger input load on each run
spine buffers every 100 um                                up to 396.7      181.3     579.8      167.4   the logic column's tap moved near the root
spine buffers every 100 um, logic tap one stage later     374.0 to 414.4   181.3     595.7      94.6    misses
a lane for each run, 1.62 um apart                        371.7 to 396.7   181.3     578.0      72.0    passes with 3.3 ps in hand
lanes, station chains one buffer shorter                  386.1 to 406.0   181.2     587.2      71.6    misses: the spine moved 10 to 14 ps
lanes, column buffers drive the slice pins, chains 1      353.7 to 376.6   184.0     560.5      72.4    top setup +2.5 ps at the flow's ECO
as above, logic chain 4                                   346.6 to 372.4   184.0     556.4      53.6    kept
========================================================  ===============  ========  =========  ======  ========================================

Between two otherwise equal routings the spine's delay to the pins moved
by up to 15 ps, so a pass by 3 ps was not kept. Dropping the driver at
each slice pin removes one stage (about 19 ps); the column buffer's two
pins lie within 8 um of it. The station taps and the logic column's tap
were then retrimmed so that the top's registers stay among the slices':
one delay buffer behind each station tap (two in the last column) and
four behind the logic column's tap. With the station chains at one, the
top's mean arrival fell and a station's path to ``scan_out[14]`` kept
only 2.5 ps of setup; the fourth logic buffer gave it back.

Kept state
----------

The flow's extraction after the ECO read +125.8 ps of setup and +23.0 ps
of hold at the top. A top run of the timing groups and the drop check
(``--only parasitics,electrical,slack,corners,clocks,ir``) passed with
+117.9 ps of setup and +14.9 ps of hold at sign-off (r14: +93.0 and
+3.7 ps). The flat checks passed: flat timing in both modes and corners,
insertion 556.4 ps, skew 53.6 ps, clk to the slice pins 346.6 to 372.4
ps, and 184.0 ps inside. The sign-off figures of the full run are in
r17.

The drop check's reading of the slices, tried again
---------------------------------------------------

That top run of ``ir`` had no passing whole slice run in its build
folder. It reported 5.91 mW in all and 0.43% on each rail, so it again
counted the slices at 0 mW without a failure or a note, as in r12, with
version 1.6d of the sign-off command. ``make signoff`` runs the slice
first, so whole runs are not affected; a top ``--only ir`` run is
optimistic unless a passing slice run stands in the build folder.
