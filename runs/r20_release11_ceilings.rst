Ceilings for two updates a cycle
================================

The workload run gives 1,598 voxel updates per kcycle at 8 descent
contexts on commit 5ceab8d, against the specification's 2,000. This
record measures, before any change to the RTL, how fast the slices must
be with the top as it is, what queues ahead of the crossbar's output
register would gain, and how many descents a gather of one leaf group's
updates would save. Every figure comes from bench-only harnesses beside
``tb/ceiling/``. ``tb/ceiling/run_rate_ceilings.sh`` builds them, runs
every case and prints each figure below as a ``RESULT`` line (about a
minute with four build threads).

Every figure is the workload case (``+test=workload +period_ns=1.176``),
model updates per kcycle over the bench's throughput window. The map
check queries of the case come after the window, so the harness slices,
which answer no query, do not change the window.

Harnesses
---------

=================================  ==============================================================
File                               What it models
=================================  ==============================================================
``limited_slice.sv``               A slice (module ``omu_slice``) with the real 24 credits and a
                                   window of 24 entries. Each arriving update lane takes an entry,
                                   a marker takes one too and retires in order.
``queued_xbar.sv``                 The crossbar (module ``omu_xbar``) with a queue for each slice
                                   between the lane select and the output register.
``top_ceiling_tb.sv``              Ends the run when the throughput window closes, and with
                                   ``QUEUED_XBAR`` defined also reports each queue's largest
                                   occupancy inside the window.
``queued_top_tb.sv``               The top-level bench with the real slices and the queued
                                   crossbar. It runs the case to its end with its map checks.
``gather_tb.sv``                   Passive monitors on the real slice's window during the replay
                                   of slice 2's stream by ``slice_ceiling_tb.sv``.
=================================  ==============================================================

The rate-limited slice serves entries from the head of its window. An
entry may be served four cycles after its lane reaches the slice's pins,
as in the real slice (input register, arrival stage, entry valid, epoch
check). A token bucket limits the service to X entries a cycle, at most
one a cycle for X up to 1.0 and two above. The bucket holds at most 2
tokens unless you ask for more (``+slice_bucket``, in thousandths), so a
slice that was idle serves a short burst. The rate is ``+slice_rate``, in
thousandths. A served entry is freed in the next cycle, and its credit
reaches the slice's output pins two cycles after that, at most two a
cycle, as the real slice's credit counter does. The top's response link
is the real RTL, so the credit is usable by the crossbar 6 cycles after
its entry is freed, as in the trace of the lone update in the record of
the throughput ceilings (freed at cycle 8, usable at cycle 14). A marker
retires once every entry ahead of it is served and 7 cycles have passed
since the last one, the time the contexts take to finish, and the next
epoch's entries wait 3 cycles more. The slice reports idle on the same
terms and ready 40 cycles after reset.

The limited slice leaves out the window's merges of a lane into an open
entry of the same voxel. In slice 2's replay 4.9% of the update lanes
merge (11,730 update lanes, 11,150 dispatches). A lane carries 1.01
voxel updates on average, so X entries a cycle is about X voxel updates.
It also leaves out the real slice's speed-up when few contexts are busy,
which is why the bucket depth is swept.

The queued crossbar takes a traverser's winner whenever its slice's queue
has room, two a slice a cycle, with no credit check at the grant. In the
same edge the output register takes up to two lanes from the queue's
head as the slice's credits allow, so an empty queue adds no cycle. An
admitted query still goes straight into lane 0, and the queue then gives
at most lane 1. The marker rule holds: a marker leaves only when the
traversers are idle and every queue is empty, and then goes down every
link in one cycle. The crossbar reports full credits only with every
queue empty, so the drain before a map clear and ``stat_idle`` wait for
the queues as well. A queue of capped depth shows the grant its free
space. ``+queue_depth`` sets the depth, 0 for unbounded.

A check in the queued crossbar counts each slice's granted and sent
update lanes, and fails the run if a marker reaches a slice's output
register while a lane granted before it is still queued. With
``+marker_fault`` a marker may pass queued lanes, and the check then
fails as it must: with 201 lanes queued for slice 2 on the limited
slices and 964 on the real slices. Every figure below is from a run with
the check passing, 8 markers each.

Unit rate against the slice's rate
----------------------------------

The real crossbar on rate-limited slices. Bucket depth in tokens.

======  ===============  ===============  ===============
X       bucket 2         bucket 8         bucket 16
======  ===============  ===============  ===============
0.70    1,368            1,383            1,435
0.744   1,414            1,481            1,527
0.80    1,540            1,558            1,616
0.84    1,616            1,664            1,681
0.90    1,721            1,747            1,808
0.98    1,882            1,890            1,861
1.00    1,861            1,861            1,861
1.02    1,912            1,967            2,045
1.04    1,963            2,002            2,074
1.06    1,970            2,044            2,079
1.10    2,015            2,081            2,150
1.20    2,151            2,218            2,332
1.30    2,239            2,380            2,430
1.40    2,349            2,505            2,542
======  ===============  ===============  ===============

The calibration misses: at X = 0.744, the real slice's ceiling behind the
top's link, the unit gives 1,414 to 1,527, which is 11.5% to 4.4% under
the real unit's 1,598. The real slice serves faster when few contexts
are busy than at its saturated ceiling, and the deeper bucket stands in
for that only in part. So read X as an effective rate and carry it over
by ratio:

========  =====================  =====================  ==========================
Bucket    X for 1,598            X for 2,000            real ceiling for 2,000
========  =====================  =====================  ==========================
2         0.830                  1.073                  0.961
8         0.823                  1.038                  0.938
16        0.793                  1.015                  0.951
========  =====================  =====================  ==========================

With the top as it is, 2,000 thus needs a slice ceiling of about 0.94 to
0.96 updates a cycle on slice 2's stream, where the slice gives 0.744
(26% to 29% more). It also needs a slice that takes more than one entry
in some cycles. With one entry a cycle at most, even at full rate, the
unit stays at 1,861 to 1,890, since in slice 2's busy phases the link
brings two lanes a cycle. The sweep is not smooth at the 1% level (0.98
gives more than 1.00), because the order in which the traversers meet the
credits changes the rays' phases.

Queues ahead of the output register
-----------------------------------

Rate-limited slices with the queued crossbar, bucket of 2 tokens. Each
cell gives the unit's rate, and for the unbounded queue also the largest
occupancy of any slice's queue inside the window (slice 2's in every
run). A capped queue of depth D reached D (or D minus 1) in every run.

======  ================  ======  ======  ======  ======  ======
X       unbounded (most)  8       12      16      24      32
======  ================  ======  ======  ======  ======  ======
0.70    2,034 (889)       1,398   1,397   1,427   1,440   1,460
0.744   2,123 (854)       1,472   1,482   1,520   1,546   1,567
0.80    2,244 (794)       1,596   1,606   1,604   1,638   1,671
0.90    2,428 (700)       1,763   1,801   1,800   1,830   1,868
1.00    2,606 (612)       1,943   1,949   2,032   2,038   2,053
1.10    2,785 (521)       2,093   2,138   2,166   2,228   2,251
1.20    2,893 (425)       2,220   2,279   2,320   2,396   2,418
======  ================  ======  ======  ======  ======  ======

The same with a bucket of 16 tokens:

======  ================  ======  ======  ======  ======  ======
X       unbounded (most)  8       12      16      24      32
======  ================  ======  ======  ======  ======  ======
0.70    2,050 (875)       1,464   1,467   1,473   1,476   1,501
0.744   2,148 (833)       1,563   1,550   1,567   1,608   1,582
0.80    2,260 (786)       1,643   1,663   1,663   1,701   1,717
0.90    2,448 (686)       1,826   1,863   1,881   1,888   1,910
1.00    2,606 (612)       1,943   1,949   2,032   2,038   2,053
1.10    2,787 (502)       2,247   2,275   2,259   2,286   2,290
1.20    2,911 (417)       2,379   2,404   2,434   2,455   2,492
======  ================  ======  ======  ======  ======  ======

At X = 0.744 the gain rises slowly with the depth:

======  =================  =================
Depth   bucket 2           bucket 16
======  =================  =================
none    1,414              1,527
32      1,567              1,582
64      1,650              1,647
128     1,672              1,711
256     1,797              1,828
512     1,985              2,005
768     2,115              2,138
1,024   2,123 (854 used)   2,148 (833 used)
======  =================  =================

The smallest depth within 2% of the unbounded queue at X = 0.744 is 768
lanes a slice. An unbounded queue lets the traversers run through a
whole frame while slice 2 works off its share, so the queue must hold the
excess of a busy phase, hundreds of lanes, and a short queue only adds
credits. The convoy is thus the rays' phases, in which slice 2 receives
far more than its share for thousands of cycles, rather than a short
stall that a few entries would hide.

The queued crossbar with the real slices, in the top-level bench with
its map checks:

============  ==========  =====================  ===========
Queue depth   Workload    Largest in slice 2     Bench
============  ==========  =====================  ===========
none (RTL)    1,598       \-                     BENCH PASS
8             1,658       8                      BENCH PASS
16            1,656       16                     BENCH PASS
32            1,697       32                     BENCH PASS
64            1,776       64                     BENCH PASS
128           1,831       128                    BENCH PASS
256           1,990       256                    BENCH PASS
512           2,122       512                    BENCH PASS
unbounded     2,089       1,134 (1,156 in 6)     BENCH PASS
============  ==========  =====================  ===========

Queues alone reach 2,000 with the real slices only at about 280 lanes or
more a slice (by the line between 256 and 512), 8 queues of 32-bit lanes, which the unit cannot hold
without an SRAM macro. Queues of 8 to 32 gain 4% to 6%. On the real
slices 512 lanes come within 2% of the unbounded queue, and beat it by
1.6% on the rays' phases.

Gathering one leaf group's updates
----------------------------------

``gather_tb.sv`` replays slice 2's stream into the real slice RTL, as
``slice_ceiling_tb.sv`` does, and samples the window at each falling
edge. At each dispatch it takes the entries that the rule allows to join
the picked one: dispatchable in the same cycle (the dispatch's epoch,
unclaimed, not the merge target of an arriving lane), in the picked
entry's leaf group (the voxel without its lowest bit in each axis), one
entry a voxel and none of the picked voxel. It walks the real dispatch
order once for each limit of children a descent. An entry that an
earlier gather took counts as a saved descent when the real slice later
dispatches it. A lane that the real slice merges into such an entry
would need an entry of its own in a gathering slice, so these late
merges count as descents again.

=============================================  ==============  ==============
Figure (slice 2's stream)                      top's link      credits back
                                                               next cycle
=============================================  ==============  ==============
slice rate, voxel updates per kcycle           749             752
dispatches                                     11,150          11,047
context cycles per dispatch                    9.65            9.74
dispatches with at least one more entry        44.0%           50.4%
=============================================  ==============  ==============

With the gather walked:

======================================  ===============  ===============  ===============
Figure (behind the top's link)          2 children       4 children       whole group
======================================  ===============  ===============  ===============
descents (with late merges)             7,802            6,884            6,875
gathers with a second child             44.4%            46.7%            46.7%
gathers of 1, 2, 3, 4 or more           4,292 3,429      3,610 2,143      3,606 2,138
                                        0 0              858 170          859 168
late merges                             81               103              104
entries absorbed (of dispatches)        30.0%            38.2%            38.3%
ceiling, same update stage              1,070            1,213            1,214
ceiling, one more update cycle          1,023            1,157            1,159
======================================  ===============  ===============  ===============

The same with credits back in the next cycle absorbs 34.4% with two
children and 45.9% with four, for ceilings of 1,087 and 1,311 with the
longer update stage. Of the gathers without a limit, 53.3% hold one
child, 31.6% two, 12.7% three and 2.5% four or more.

The ceiling assumes that the contexts are the limit, as the record of
the throughput ceilings found (6.7 of 8 busy with the window full). It
scales the replay's rate by the descents left, and the second row adds
one context cycle to each gather of two or more children, for an update
stage of two cycles. Fewer descents also relieve the banks and the group
locks, which the model does not credit.

Carried over by the ratio of the first section, the gather predicts for
the unit:

=====================================  ===========  ===========  ===========
Gather                                 bucket 2     bucket 8     bucket 16
=====================================  ===========  ===========  ===========
2 children, same update stage          2,127        2,214        2,204
2 children, one more update cycle      2,048        2,117        2,139
4 children, same update stage          2,338        2,418        2,413
4 children, one more update cycle      2,239        2,350        2,355
=====================================  ===========  ===========  ===========

A gather of two children, with the rest left in the window, takes 30%
of the entries, lifts the slice ceiling by 37% to 43% and predicts 2,048
to 2,214 for the unit, at the goal's edge. Four children take 38% and
predict 2,239 to 2,418. A gather of up to two children also lets the
slice take two entries in a cycle, which the first section shows the
goal needs.

Limits of these figures
-----------------------

- The limited slice is 4% to 12% slow at X = 0.744, so its rates are
  carried over by ratio. The gather prediction rests on that ratio and on
  a walk of the real slice's dispatch order, while a gathering slice
  would see a different window.
- The gather walk reads the window at saturation. In the unit, slice 2's
  window is full mainly in its busy phases, which are the ones that set
  the rate.
- The limited slice serves at most two entries a cycle, so it stands for
  a gather of two children and understates one of four.
- No combination of a gather and a queue was run.

Commands
--------

::

   tb/ceiling/run_rate_ceilings.sh

It writes its logs to ``build/rate_ceilings`` (``CEILING_WORK`` moves
it). To run one case by hand after the script has built the benches:

::

   build/rate_ceilings/limited_obj/top_ceiling_tb +test=workload +period_ns=1.176 +slice_rate=744 +slice_bucket=2000
   build/rate_ceilings/limited_queued_obj/top_ceiling_tb +test=workload +period_ns=1.176 +slice_rate=744 +queue_depth=16
   build/rate_ceilings/queued_obj/queued_top_tb +test=workload +period_ns=1.176 +queue_depth=32
   build/rate_ceilings/queued_obj/queued_top_tb +test=workload +period_ns=1.176 +queue_depth=0 +marker_fault
   build/rate_ceilings/gather_obj/gather_tb +stream=build/rate_ceilings/slice2.lanes +request_delay=3 +response_delay=4
