Gather and update queues
========================

Release 1.0 gives 1,598 voxel updates per kcycle at 8 descent contexts
against the specification's 2,000. The ceilings of run r20 put the cause
in the sensor's slice: it absorbs at most 749 updates per kcycle of its
stream, where 2,000 needs about 950, and it must take more than one window
entry in some cycles. Queues in the top alone gained 4 to 6% at depths
that the unit can hold. A gather of two children a descent was predicted
to raise the slice's ceiling by 37 to 43%. Both changes were built.

Changes
-------

The slice's window now records, when an entry is written, which other
entries share its leaf group (the eight voxels of one 2-cube) with a
different voxel. The compare shares the voxel compare's gates at the
window's input, and each entry's partner is chosen a cycle ahead. A
dispatch claims the picked entry and its partner at one edge when the
partner is in the dispatch's own set, frees both and returns a credit
for each. The partner's counts are scaled by a second set of terms, and
its delta reaches the context with the first. Each bank port's update
stage adds both children in its one cycle, places both in the word and
prunes only when all eight new entries are equal. The split engine writes
both children into the new level-4 group.

The top now holds a queue of 16 updates (``SLICE_QUEUE_DEPTH``) for each
slice between the crossbar's lane select and its output register, entered
on the queue's room and left on the slice's credits. A marker is sent
only with the traversers idle and every queue empty, and ``stat_idle``
and the drain before a map clear wait for empty queues. Queries bypass
the queues.

Throughput
----------

Workload run, ``FIGURE updates_per_kcycle``, at 8 descent contexts:

=====================================  ===============
RTL                                    Workload
=====================================  ===============
release 1.0                            1,598
queues of 8, 16, 32 updates alone      1,574, 1,661, 1,728
gather alone                           2,058
gather with a 32-entry level-3 cache   1,965
gather and queues of 16 (merged)       2,230
=====================================  ===============

The gather alone meets the goal by 2.9%. The queues add another 8% on
the faster slice, where they added 4% on the old one, and their cells lie
in the top's logic region, which the die does not grow for. The 64-entry
level-3 cache stays, since the gather with 32 entries misses the goal.

``scripts/workload_stats.sh`` on the merged RTL:

::

   FIGURE updates_per_kcycle 2230
   STATS window_cycles 19142
   STATS traverser_stalls_per_kcycle 1618
   STATS slice 2 516 369 4.4 0.0 24.7 2.8 6.6 7.7 789 2446 43 28 0.1 6.5 6.6
   STATS slice 6 504 362 5.1 0.2 28.0 3.1 10.2 8.6 956 2442 144 42 0.1 10.2 10.2
   STATS total arrivals/kc 2256 dispatches/kc 1689

=====================================  ==========  ==========
Figure                                 4d26ebb     merged
=====================================  ==========  ==========
updates per kcycle                     1,598       2,230
window cycles                          26,702      19,142
traverser stalls per kcycle            2,275       1,618
slice 2 arrivals per kcycle            370         516
slice 2 dispatches per kcycle          \-          369
slice 2 context cycles per update      7.9         7.7
slice 2 cycles with < 2 credits        37.7%       24.7%
=====================================  ==========  ==========

Slice 2 now takes 1.40 arrivals a dispatch, so about 29% of its entries
ride on another's descent, close to the 30% that r20 measured.

Area and timing
---------------

=================================  ============  ============
Slice                              4d26ebb       merged
=================================  ============  ============
synthesis cells                    32,849        41,388
synthesis area (um2)               10,322        11,462
synthesis worst slack (ps)         -72.7         -89.4
placed worst setup slack (ps)      met           +64.7
=================================  ============  ============

The window grew from 8,463 to 13,350 cells, of which about 1,160 are the
24 partner encoders. Each bank port's update stage gained about 616
cells, the contexts 924 and the split engine 152. Synthesis of the slice
varies between -47 and -89 ps between small RTL changes, on paths that
placement repairs. The top's synthesis gives 28,969 cells and 4,716 um2
with +13.7 ps, against 20,584 cells and 3,132 um2, almost all of it the
eight queues (9,603 registers, from 5,979).

The routed slice with the gather holds 12,778 um2 of cells, taps and
SRAMs, 51.66% of a 180 x 137.50 um core. At 506 rows (180 x 136.69 um)
it fills 52.01%. The top follows by script to 828 x 293.07 um. Both are
over the specification's die-area goals, which are listed as pending.

Checks on the merged RTL
------------------------

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
top-level testbench, every run             12 passed (corners joins the seven new
                                           parts), workload 2,230 per kcycle
slice unit benches (8, 16, 24 contexts,    5 passed, with a gather monitor
both simulators) and memory model bench
crossbar unit bench with the queues        pass at depths 8, 16 and 32
link bench                                 pass, every slice at 4 cycles each way
reset in four states                       pass
equivalence, top synthesis                 proved equal
link model with the queues                 pass (174,294 states, 47 s), and each
                                           fault switch gives its counterexample
sign-off design check, both levels         pass
=========================================  ===========================================

Routed layouts, the project's flat checks and the sign-off of both levels
are in the runs that follow.
