Model checking
==============

Two Murphi models check the protocols of Aquamarine-OMU before the RTL is
relied on. ``murphi/link.m`` models the messages between the top and the
slices, and ``murphi/slice_pipeline.m`` models one slice's pipeline cycle by
cycle. Both are synchronous: one rule firing is one ``clk`` cycle, every
register takes its predecessor's value at the same edge, and only the
inputs (traversers, planner, drain rate, query slots) are free. The link
model has to be synchronous because responses come back in issue order
only by equal fixed latency, so a model with free message delays would
check a different design.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. ``make model``
generates each verifier, compiles it with ``cc -std=c11 -O2 -mcx16`` and
``-lpthread``, runs it on 4 threads for at most 300 s and fails on any
error, on a time-out or when the verifier does not report "No error found".
It installs nothing and stops with a message when ``rumur`` is missing.
``make model-faults`` turns on each fault switch in turn (a constant named
``FAULT_...`` at the top of a model) and fails unless the verifier reports
the expected counterexample. Logs go to ``build/model/``. Neither target
runs in CI.

Idle fields are undefined (``undefine``) in both models, so that an empty
lane, window entry, context or free group has one state only.

Link model
----------

The model holds the crossbar with its credit counter per slice, the update
queue of each slice between the lane select and the crossbar output
register, the query skid register and admission, the request stations with
the staged reset, two slices with their input register, window and query
pipeline, the response stations, and the response merge with its FIFO and
the planner's ``qry_rsp_ready``. A message that a state does not expect is
an error: a lane at a slice that is not ready, an entry at a full window,
a credit that would overflow the counter, a response with no query
waiting, a status answer that arrives without the other slices' answers.

================================  ======  ============
Item                              Model   Design
================================  ======  ============
Slices                            2       8
Request and response stations     1 each  3 each
Window entries (credits)          2       24
Update queue entries per slice    2       ``SLICE_QUEUE_DEPTH``
Slice query latency (cycles)      3       12
Response FIFO (query credits)     2       16
Query tags kept                   2       request fields
New requests per cycle            1       up to 4 updates and 1 query
Requests between two resets       3       unbounded
================================  ======  ============

It checks:

* credits never go negative and never overflow, and no window overflows,
* every update is applied under the marker that was in force when it was
  sent (each entry carries the parity of the markers before it, taken when
  it enters its queue), so no marker overtakes a queued update,
* responses reach the merge and the planner in issue order, and a status
  query's answers from every slice arrive in one cycle,
* after a reset no lane reaches a slice that is not ready,
* the idle status, formed from the top's own terms (traversers idle, every
  queue empty, every credit back, every slice ready), rises only when no
  update or marker is left in a queue, a link or a window,
* drain: after 14 cycles with no new request, a ready planner and full
  window drain, every update, marker and credit has drained and every
  query is answered (13 cycles are too few once the queues hold updates).
  A second start state holds ``qry_rsp_ready`` low forever, and then
  updates and markers must still drain.

Updates enter a queue up to two a cycle on the free space that its count
showed at the start of the cycle, and leave up to two a cycle into the
output register while the slice's credits allow. A query takes lane 0 of
its slice and then at most one queued update goes in lane 1. No query is
admitted while a marker waits. The model's marker stands for all three
kinds. The drain before a map clear waits on the same terms as the idle
status, so the idle check stands for it.

It leaves out the lane payloads (voxel, counts, marker fields), the
crossbar's merging of updates to one voxel in one cycle, the parity rule
of ``omu_qry`` (a bank matter inside the slice), the slices' ``rsp_idle``,
``stat_map_full`` and every map value. With three requests between two
resets, a query never arrives while a marker waits for a queue to empty,
because that takes two update requests, the marker and the query. A run
with four requests and a drain bound of 20 cycles found no error in
1,240,906 states, but it took 330 s, past the limit, so it is not part of
``make model``.

Slice pipeline model
--------------------

The model holds the coalescing window with its gather, the descent
contexts, the group lock table, two single-ported banks with the query slot
first, the root group in flops, the free-group state (free, reserved,
quarantined, in the tree), split with all-or-nothing reservation, prune
under the rule of second-review case 1 and quarantine. Bank arbitration each
cycle gives the query its slot, then writes, then reads, each class in
context order, and each context takes one step a cycle (two cycles a level).
A leaf read whose bank the query takes in its data cycle is dropped, and its
context releases the lock and reads again. This stands for the design's
rule that a leaf read overlapping the write-back before it is dropped when a
query holds that write-back back, and it drops more reads than the design
does.

The window is modelled with the tables that the gather reads. A request
first waits one cycle in the arrival register, where it is compared with
the window and takes the lowest entry of its voxel that can take a merge as
its target. At the next edge it merges into that target if the target can
still take it, and otherwise takes the lowest free entry. A new entry
records, for every other update entry, whether the two share a leaf group
with different voxels (the pair table). Every cycle each entry of the
applied epoch chooses its partner for the next cycle, the lowest such
entry of the same epoch. An entry joins the dispatch set one cycle after it
is written or after the marker that opens its epoch, as the design's
registered epoch check does, and it leaves the set while it is the merge
target of the arrival register. The dispatch takes any entry of its set
(the design's rotating start is one of these choices) and gathers the
partner chosen a cycle earlier only if the partner is in the same set now.
The context carries both children down the picked voxel's path, and its
leaf write forms the whole new word: each child's result goes in its own
entry, the picked child's first. The prune check compares every new entry,
and a split builds the levels down to the leaf group, whose write is then
checked for a prune like any other.

=========================  =======================  ===================
Item                       Model                    Design
=========================  =======================  ===================
Tree                       root and 2 levels        root and 4 levels
Entries per group          2                        8
Bank groups                3                        1,024
Banks                      2                        4
Descent contexts           2                        8 to 24
Window entries             3                        24
Children per gather        2                        2
Voxels updated             3 (one root entry,       every voxel
                           voxels 0 and 1 in one
                           leaf group)
Log-odds                   -1 to +1, steps of 1     14 bits
Requests per cycle         1                        2 lanes
Requests in a run          4, one marker open       unbounded
=========================  =======================  ===================

With two-entry groups a gather of voxels 0 and 1 replaces the whole word,
so a prune after a gather depends only on the two gathered results, and a
split whose new group comes out uniform is pruned at once.

It checks:

* ownership: every group in the tree is named by exactly one pointer, and
  a free, reserved or quarantined group by none,
* data: whenever the slice is idle, and at every marker, each voxel's leaf
  lies between the frame's hits-first and misses-first results from the
  value at the frame's start, so no update is lost (design review R1 and
  second-review case 1),
* every update exactly once: in every state, each frame's hits and misses
  of each voxel are held by exactly one window entry or context, or have
  been placed in a leaf write, so a gathered update is applied once and a
  merge is never lost (design review R16), whatever the clamp limits hide,
* a prune writes a value that every new entry of the pruned group holds
  (design review R17),
* order: no context applies an update after a later marker has been
  applied, and a marker waits for every context,
* no lock is left held when the slice is idle, and a prune finds its
  parent unchanged under the two locks,
* drain: after 48 cycles with no new request and no query the window and
  the arrival register are empty and every context idle.

A gather, a gather that meets a split and a prune after a gather are all
reached. This was checked once by adding an invariant that forbids each of
them, and the verifier found each in 18, 7 and 24 cycles.

It leaves out the voxel and status queries' results (a query only takes a
bank slot, at most every other cycle), the quarantine of groups that a
query holds, the bitmap macro's own timing and its summary flops, the
level-3 group cache of the slice, the window's product register and the
deltas' timing, reset, and map-full on a second subtree. Its clamp limits
are fixed at -1 and +1 with increments of one, so no value ever lies
outside them, and the one-at-a-time hand-over that the slice uses while
one can is left out too. Of the window it
leaves out the second lane, with the pairs and merges between two lanes of
one cycle, the cycle in which a claimed entry is still valid (the model
frees an entry at the edge that claims it), and the credit return: the top
may send whenever the window has room for every request that holds a
credit, and it sees a merge's credit in the cycle of the merge. The model
reads both gathered entries' counts in the dispatch cycle, and it clears a
freed entry's pairs. The design leaves them stale, which is safe only
because a new entry's pairs are written at the edge that writes the entry,
before its first partner choice and a cycle before it joins the dispatch
set. The model does not check that order. Within 4
requests the window never holds two entries of one voxel beside a sibling
that waits with them, so the first case of design review R16 is reached
only as a pair of two entries of one voxel (``FAULT_GATHER_VOXEL``). A
gather of two children cannot take three entries.

Results
-------

Both runs use 4 threads on the project machine (``make model``).

================  ==========  ===========  ========
Model             States      Rules fired  Time (s)
================  ==========  ===========  ========
link              174,294     26,666,982   47
slice_pipeline    5,399,403   19,293,549   191
================  ==========  ===========  ========

Each fault switch gives its counterexample in ``make model-faults``. The
verifier's threads can reach a different counterexample of the same fault
first, so the cycle counts below are those of the traces described here,
other runs give other counts, and several faults accept any of their listed
errors.

=================================  ===========================================  ======
Switch                             Error                                        Cycles
=================================  ===========================================  ======
link ``FAULT_QUERY_CREDIT``        response FIFO overflow                       5
link ``FAULT_MARKER_CREDIT``       credit counter went negative                 5
link ``FAULT_MARKER_PASS``         update applied under the wrong marker        9
link ``FAULT_MARKER_RETURN``       updates and markers never drain              17
link ``FAULT_RESET_HOLD``          lane at a slice not ready, credit counter    10
                                   overflow, or idle status with updates left
link ``FAULT_QUEUE_MARKER``        update applied under the wrong marker        9
link ``FAULT_QUEUE_IDLE``          idle status with updates left                3
link ``FAULT_QUEUE_HOLD``          updates and markers never drain              17
slice ``FAULT_PRUNE_WAITING``      voxel outside its frame bounds (lost hit),   27
                                   or prune parent changed under the lock
slice ``FAULT_NO_LOCK``            group not referenced once, or voxel          14
                                   outside its frame bounds
slice ``FAULT_MARKER_EARLY``       voxel outside the bounds at a marker         6
slice ``FAULT_GATHER_VOXEL``       update not held or applied exactly once,     24
                                   or voxel outside its frame bounds
slice ``FAULT_GATHER_MERGE``       update not held or applied exactly once      5
slice ``FAULT_PRUNE_AS_READ``      prune writes a value that not every new      25
                                   entry holds
=================================  ===========================================  ======

The traces, in short:

* ``FAULT_QUERY_CREDIT``: the planner holds ``qry_rsp_ready`` low from the
  start and sends three voxel queries to slice 0 on cycles 2 to 4.
  Admission that ignores the FIFO takes the third into a full FIFO, so its
  response would have no place. This is second-review case 3.
* ``FAULT_MARKER_CREDIT``: two updates to slice 0 use both its credits,
  then a marker is sent because slice 1 has a credit, and slice 0's counter
  goes below zero.
* ``FAULT_MARKER_PASS``: an update to slice 0, then a marker. The slice
  applies the marker at its input, the update is still in the window, and
  it retires under the new configuration (design review R4).
* ``FAULT_MARKER_RETURN``: a marker whose credit the window never returns
  leaves each slice one credit short, and 14 cycles of full drain do not
  restore the counters.
* ``FAULT_RESET_HOLD``: two resets, an update to each slice, and a third
  reset while the updates are in the request station. The top takes the
  pre-reset ``rsp_ready`` still in the response station as ready, and with
  every credit restored and the queues empty it reports idle while both
  updates sit in the windows ahead of the staged reset. Other runs find an
  update sent into a slice that the staged reset has just reached, or a
  stale credit return that overflows the restored counter.
* ``FAULT_QUEUE_MARKER``: two updates to slice 0 wait in its queue when a
  frame end arrives. The marker leaves at once, the two updates follow it
  down the link, and the first retires under the next frame's marker
  (design review R15).
* ``FAULT_QUEUE_IDLE``: one update to slice 0 enters its queue while every
  credit is back, and the idle status that leaves out the queues rises.
* ``FAULT_QUEUE_HOLD``: an update to slice 0 and then a frame end. The
  waiting marker holds the queue, whose update it waits for, so neither
  moves and 14 cycles of full drain end with the update still queued.
* ``FAULT_PRUNE_WAITING``: context 0 takes a miss of voxel 0 and context 1
  a hit of voxel 1. Context 0 splits root entry 0 and then the new level-1
  group and writes voxel 0. It then takes a gather of a second miss of
  voxel 0 and a miss of voxel 1, while context 1 waits on the lock of
  level-2 group 1. Context 0 writes both, finds the group uniform and
  prunes it although context 1 holds its index. Context 1 then reads the
  quarantined group, adds its hit and writes it back where nothing points,
  so the hit is lost. This is second-review case 1. Other runs find the
  waiting context pruning the quarantined group again, when the prune's
  re-read shows that the parent no longer points at it.
* ``FAULT_NO_LOCK``: two hits of voxel 0 go to two contexts, the second
  having arrived in the cycle that the first was dispatched. Without the
  lock table both read the leaf entry of the new level-1 group before
  either writes it, both split it, and the later pointer write orphans the
  first context's new group (design review R1). Another run finds two
  contexts writing back one group word, the later write undoing the
  earlier update.
* ``FAULT_MARKER_EARLY``: a hit of voxel 0, a miss of voxel 1 and a second
  hit of voxel 0, which merges, are followed by a marker. The gather of
  voxels 0 and 1 is dispatched, and the marker is applied while its
  context is still reading, so the frame closes without its updates.
* ``FAULT_GATHER_VOXEL``: a pair may share a voxel. A miss and then a hit
  of voxel 2 on consecutive cycles take two window entries, because the
  hit is compared with the window while the miss is still in the arrival
  register. The two are gathered, both results go to voxel 2's entry, the
  picked child's wins, and the hit is lost. This is the first case of
  design review R16. When the context retires with that write, the slice
  is idle and the frame-bounds check can report the loss first.
* ``FAULT_GATHER_MERGE``: the partner check ignores the arrival register's
  target. A miss of voxel 1 and a hit of voxel 0 take two entries, and a
  hit of voxel 1 merges into the first. A second hit of voxel 0 takes
  voxel 0's entry as its merge target, and in the next cycle, while the hit
  waits in the arrival register, the dispatch takes voxel 1's entry and
  gathers voxel 0's. Both are read and freed at the
  edge that writes the merge, so the hit is lost. This is the second case
  of design review R16.
* ``FAULT_PRUNE_AS_READ``: the prune check compares the picked child's new
  value with the other entries as read. A hit makes voxel 0 +1, then a
  miss of voxel 0 and a hit of voxel 1 are gathered. Voxel 1's new +1
  equals voxel 0 as read, so the group is pruned to a value that voxel 0's
  new entry (0) does not hold, and the miss is lost (design review R17).

Findings and decisions
----------------------

Writing and running the models settled the rules below. The RTL and the
testbench follow them, and each row names the bench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Finding or decision
     - Rule
     - Bench run
   * - After a top reset the response stations and the slices still carry
       pre-reset ``rsp_ready``, credits and responses for a round trip
       (``FAULT_RESET_HOLD``)
     - The top ignores the response link until the staged reset has
       reached every slice and the response link has flushed. The model
       holds 2 x stations + 2 cycles; the top RTL derives its count from
       its own reset and link stages (about 2 x ``LINK_LATENCY`` + 2)
     - reset
   * - A marker fills both lanes of every slice
     - A marker goes in a cycle with no update and no query. The query in
       the skid register waits one cycle, which keeps its order because its
       FIFO entry is taken at admission
     - config
   * - A marker takes one credit in every slice (``FAULT_MARKER_CREDIT``),
       and the window returns it when the marker retires
       (``FAULT_MARKER_RETURN``)
     - The crossbar sends a marker only when every slice holds a credit
     - config, workload
   * - A configuration applied at the slice input overtakes older updates
       (``FAULT_MARKER_PASS``, ``FAULT_MARKER_EARLY``)
     - A marker is applied only at the head of the window with every
       context idle
     - config, origin
   * - A marker overtakes updates that wait in the top's queues
       (``FAULT_QUEUE_MARKER``, design review R15)
     - A marker leaves only when the traversers are idle and every slice's
       queue is empty, then goes down every link in one cycle
     - corners (markerqueue part)
   * - The idle status and the drain before a map clear miss queued updates
       (``FAULT_QUEUE_IDLE``)
     - Both wait for every queue to be empty as well as for the credits
     - corners (markerqueue part)
   * - A marker that holds the queues while it waits for them to empty
       never leaves (``FAULT_QUEUE_HOLD``)
     - Queued updates keep leaving while a marker waits, and no update
       enters a queue until the marker is sent
     - corners (markerqueue part)
   * - The response FIFO overflows when the planner stalls
       (``FAULT_QUERY_CREDIT``, second-review case 3)
     - One FIFO of ``QUERY_CREDITS`` entries holds each admitted query's
       request fields from admission; the arriving slice data fills the
       oldest unfilled entry; a status entry needs every slice's answer in
       one cycle
     - backpressure, queries
   * - Updates must not wait for the planner
     - A query takes lane 0 of its slice ahead of updates but never holds
       them longer; with ``qry_rsp_ready`` low forever, updates and
       markers still drain
     - backpressure
   * - A prune can lose an update of a waiting context
       (``FAULT_PRUNE_WAITING``, second-review case 1)
     - A prune commits only if no other context's current group is the
       pruned group, checked when the parent is written; the parent is
       locked and re-read, and it was never found changed
     - splitprune
   * - Two contexts writing one group word lose an update
       (``FAULT_NO_LOCK``, design review R1)
     - A group is locked from its read to its write-back, or to the read
       of the next level when the entry is a pointer
     - splitprune
   * - A split needs several groups
     - A split reserves every group it needs or none, builds one level at
       a time (child word, then pointer, then it reads the new child), and
       a drop subtracts the update from the frame
     - mapfull
   * - Clamps make the order of one frame's hits and misses matter
     - Hits first gives the low end of the frame's range and misses first
       the high end; a checker takes the two as an unordered pair
     - edges, workload
   * - Contexts contend for banks and locks
     - With 4 requests the slice model drains within 48 cycles, and a
       bound of 24 cycles was too few; no deadlock and no lock left held
       was found
     - workload, splitprune
   * - A gather that takes two entries of one voxel places one result
       over the other (``FAULT_GATHER_VOXEL``, design review R16)
     - A pair is two entries of one leaf group with different voxels, so a
       gather holds at most one entry a voxel. Two entries of one voxel
       stay apart and go to two descents, which the group lock orders
     - samevoxel
   * - A merge into an entry that a gather claims at the same edge is lost
       (``FAULT_GATHER_MERGE``, design review R16)
     - The partner chosen a cycle earlier is taken only if it is still in
       the dispatch's own set: the applied epoch, unclaimed and not the
       merge target of an arriving lane. Both entries are claimed at one
       edge, and each returns a credit when it is freed
     - samevoxel
   * - A prune that compares the other entries as read loses a gathered
       update (``FAULT_PRUNE_AS_READ``, design review R17)
     - The leaf write forms the whole new word from every gathered child,
       the prune check compares every new entry, and a prune writes their
       common value. A split's new leaf group holds every gathered child
       and is checked for a prune like any leaf write
     - gatherprune, gathersplit
