Design review
=============

The architecture of Aquamarine-OMU was reviewed before design work by
engineers who had no part in it, each fault shown by a concrete case. The
first table keeps each fault, its severity, the fix made to the
architecture and the test or run that covers it. A second review of the
architecture added the cases named "second review, case N". A change of
the architecture gets the same review, and the second table holds the
review of the change made after the first synthesis and placement.

In the column "Covered by", passes means that the test exists and passed
on the current design, fails means that it ran and missed, and planned
means that it has not run yet. Runs of the top-level testbench are named
by their run (workload, config, origin, mapfull, queries, splitprune,
edges, backpressure, reset, slices, prunerace, corners, and partners,
which the slice's run list holds in place of prunerace). The corners run
holds fifteen parts, each from a reset (markerqueue, samevoxel,
gatherprune, gathersplit, resetgather, clampboth, bankquery, everyslice,
converge, zsteps, narrowing, inverted, endcell, fourslices, pairhigh),
and the partners run three (partnercount, pairorigin, pairreuse). Run records
are named by their number in the run table.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 28 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two misses in one fresh 16-voxel cube read the root before either
       writes its pointer. Both split, and the later write of the parent
       word orphans the first new group and its update. Sibling prunes
       likewise write back a stale parent.
     - high
     - Group lock table from read to write-back, and a split or prune
       re-reads its parent under the lock.
     - splitprune run (passes). Slice pipeline model, which also catches
       its fault switch without the lock (passes). The slice bench's
       check that every group is free or referenced exactly once (passes).
   * - R2
     - Back-to-back queries to one slice need more bank reads than four
       single-ported banks give, a query slips, and its response takes the
       next query's place in the in-order merge.
     - high
     - At most two queries in flight per slice, on opposite cycle parities.
       ``qry_req_ready`` is registered and admission runs on a skid
       register.
     - queries run (passes). Link model (passes).
   * - R3
     - With the roots in the banks and no bank rule for new groups, every
       update reads one bank and the sensor's slice reaches 0.17 to 0.44
       updates a cycle.
     - high
     - Roots in flops and new groups spread over the four banks, about 0.8
       updates a cycle per slice.
     - The slice bench prints each bank's accesses on split space (passes).
       The workload run prints each slice's update count and bank use
       (passes).
   * - R4
     - Configuration and frame end were not ordered against updates, so a
       hit of one frame could pass a miss of the previous one or merge with
       it.
     - high
     - Both are markers that drain the traversers, take a credit and a
       window entry in every slice and are never merged across.
     - config run (passes). Link model, with its marker fault switches
       caught (passes).
   * - R5
     - The throughput formula asked for 4.0 updates a cycle at 24
       contexts, the traversers' peak.
     - medium
     - Target ``2 + (min(C, 16) - 8) / 8``.
     - workload run against the specification's throughput goal
       (fails: 1,009 updates per kcycle at 8 contexts against 2,000, see
       change 1).
   * - R6
     - A slice fills on a wall, and a split that runs out of groups halfway
       leaves groups that nothing frees.
     - high
     - A split reserves all its groups or none, and a drop sets map full
       and the drop count. The workload stays below about 900 groups per
       slice.
     - mapfull run (passes). The workload run ends with a status query
       that requires every drop count to be 0 (passes).
   * - R7
     - Idle, map full and the drop count reached no port, so the bench
       could not end its window and synthesis would remove the logic.
     - high
     - ``stat_idle``, ``stat_map_full`` and the status query.
     - The workload run ends its window on ``stat_idle`` and the mapfull
       run reads the status (both pass).
   * - R8
     - An origin change left the old map in place, so old walls appeared
       shifted under the new origin.
     - medium
     - An origin change drains the unit and clears the map, and queries
       use map cells.
     - origin run (passes).
   * - R9
     - The platform's macro models OR each write into the old word and
       read X after a cycle without chip enable.
     - medium
     - The project's own overwrite models, named in sign-off, and read
       data used only after a read.
     - Unit test of the macro models, which passes on the overwrite models
       and fails on the platform's (passes). Bench runs on the overwrite
       models (pass). Gate-level runs of sign-off on the synthesized and
       final netlists of both levels (pass, r08, r09).
   * - R10
     - A 150 x 110 um slice held 52% only at synthesis, and reached 55 to
       58% once routed.
     - medium
     - Slice 168 x 116 um, set again from the measured area. Placed at 16
       contexts it read 60% (r02), so the outline became 180 x 124 um and
       the die 828 x 268 um (see change 4).
     - Utilization check on the routed slice. At RTL freeze the slice held
       50.9% of 180 x 124 um (r08), and 51.9% of 180 x 121.3 um, the
       outline that 52% gives (r13, passes). The throughput change then
       added about 250 um2 of cells, and the routed slice held 53.16%
       (r14, failed), since the outline for 52%, 180 x 123.93 um, is over
       the die-area goal. With the clock gates made SLVT before the tree,
       the tree took fewer cells and the slice holds 52.89%, within the
       check's point of 52% (r17, passes).
   * - R11
     - The far slice's sinks needed 550 to 700 ps of insertion against the
       600 ps cap.
     - medium
     - Split cap of 350 ps to the slice clock pin and 230 ps inside, LVT
       clock buffers with SLVT on the spine, a trial tree at the
       floorplan.
     - Flat clock check at the slow corner on the routed views: 562.6 ps
       and 62.2 ps of skew (passes, r10), and 581.5 ps and 60.1 ps on the
       throughput RTL (passes, r14), and 556.4 ps and 53.6 ps with the
       SLVT clock gates and the spine's lanes (passes, r17). The split is
       now 400 and 200 ps (R14).
       See change 2.
   * - R12
     - The banks block M1 to M4, and two banks' read data and a write group
       crossing the north band took about 65% of its tracks.
     - medium
     - Each bank's read register, child select, update and write-back data
       stay in the logic column beside its pins.
     - Global route at placement without overflow, at 168 x 116 um (r02)
       and at 180 x 124 um (passes). The routed slice, with no router
       violation (passes, r07, r08).
   * - second review, case 1
     - A prune frees a group while another context, waiting on its lock,
       still holds its index. That context then updates the freed group
       and its hit is lost.
     - high
     - A prune re-reads the parent under its lock and commits only if no
       other context holds the group's index, and is skipped otherwise.
     - splitprune run (passes). Slice pipeline model, whose fault switch
       for a prune against a waiting context shows the lost hit (passes).
       prunerace run, which times a miss into the prune's window in each
       bank and fails when the lock's compare is held low on any bank
       port (passes, r19).
   * - second review, case 2
     - Port delays had no stated clock reference. Counted from the ``clk``
       pin, the query output would keep only 21 ps after the insertion
       delay.
     - high
     - Port budgets count from the mean clock arrival at the registers,
       which sign-off checks.
     - The constraints of both levels count from the mean arrival. Sign-off
       timing of both levels passes (r08, r09, r14). Flat timing read
       -6.4 ps of hold at one query output with the mean taken over both
       levels' registers (r10). The top's ECO now repairs its outputs'
       hold against that mean, and flat timing passes in every mode and
       corner (r13, r14).
   * - second review, case 3
     - With ``qry_rsp_ready`` held low for long, admitted queries keep
       returning responses that no finite buffer holds.
     - high
     - A 16-entry response FIFO, with a credit for every admitted query
       returned only when the planner accepts the response.
     - backpressure run (passes). Link model, whose fault switch for the
       query credit overflows the FIFO (passes).
   * - second review, case 4
     - Updates along one ray through a 16-voxel cube all read one level-1
       word, which limits a slice to about 0.5 updates a cycle.
     - medium
     - One bank read serves every context waiting for the same word (the
       slice's choice over a flop cache of level-1 groups).
     - The slice bench prints shared reads and each bank's accesses
       (passes). The workload run against the throughput goal, 1,598
       updates per kcycle against 2,000 (fails, listed, r11).

Review of the change after the first synthesis and placement
------------------------------------------------------------

After the first synthesis and placement, ``DESCENT_CONTEXTS`` was set to 8,
which brings the slice nearest its estimate (29,037 cells) and sets the
throughput target to 2.0 updates a cycle. The slice outline became
180 x 124 um and the die 828 x 268 um, with columns at x = 68, 260, 452
and 644 um, rows at y = 4 and 140 um and the central channel from y = 128
to 140 um. The change was worked through for area, pins, channels, link
and scan hops, the clock, the power grid and the shape, with the figures
of the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 28 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - change 1
     - At 8 contexts the workload run gives 1,009 updates per kcycle
       against its target of 2,000. No accepted setting meets its target
       (1,351 at 16 and 1,517 at 24, against 3,000). The slices free their
       windows too slowly (r04), because each bank has one
       read-modify-write in flight and contexts wait on the group lock
       table.
     - high
     - None yet. The work is in the slice's descent pipeline, not in the
       traversers or the crossbar, and no setting of the contexts is
       changed to reach the figure.
     - workload run against the throughput goal (fails).
   * - change 2
     - Insertion to the far sinks. A trial tree of the placed slice at
       180 x 124 um reaches its sinks 201 to 281 ps after the slice clock
       pin, and its latest sink is the clock pin of bank 3 (the first
       outline gave 208 to 284 ps, r02). The spine to every slice clock pin
       is now 740 um. A buffered M6 wire at the slow corner takes about
       0.45 ps a micron with LVT buffers every 100 to 150 um, 335 ps for
       the spine or 350 ps with the 5% derate, so the sum is 631 ps. With
       SLVT buffers (0.39 to 0.43 ps a micron) the spine takes 303 to 334
       ps with the derate and the sum is 584 to 615 ps, before the branch
       points' loads.
     - high
     - Bring the slice's tree to its 230 ps share, starting with the bank
       clock pins, which lie within about 120 um of the slice clock pin
       but at the end of a tree of seven levels. Build the spine with SLVT
       buffers every 100 to 150 um. The split of 350 and 230 ps stays
       until trial trees of both levels give measured figures that sum to
       at most 600 ps.
     - Routed slice tree, 181 ps inside (passes). Top tree with its
       spine, 361 to 382 ps to the slice pins (fails the split, listed).
       Flat clock check, 562.6 ps and 62.2 ps of skew (passes, r10).
   * - change 3
     - The registers of the top's logic column, on the plan's branch back
       from the array centre, get their clock after 446 um out, 416 um
       back and up to 130 um along the column, 992 um or about 450 ps with
       LVT buffers, before their own tree starts. A tree for their 4,450
       registers (5,842 less 1,392 station flops) takes about as long as
       the slice's tree for 6,912 sinks, 201 to 281 ps, so they arrive at
       650 to 730 ps, over the 600 ps cap.
     - medium
     - Tap the logic column's tree from the spine near the ``clk`` pin and
       add delay buffers that put its registers in the sinks' window of
       480 to 580 ps. Clock the link stations from their slice's branch,
       at the depth of its registers.
     - Flat clock check on the routed views: the top's registers at 500
       to 553 ps and the slices' at 523 to 563 ps (passes, r10).
   * - change 4
     - Utilization of the routed slice. At 8 contexts the placed slice
       holds 10,576 um2 of cells, taps and macros. The 5 to 8% that timing
       repair, the clock tree and hold buffers add make 11,100 to 11,400
       um2, 49.8 to 51.2% of the 22,320 um2 outline, not 52%. The outline
       reaches 52% only if the layout grows by 10% after placement.
     - low
     - None now, because the growth after placement is not measured yet and
       the project's floorplan check accepts 52% within 5 points. If the
       routed slice lands under 51%, cut the north band, which moves the
       utilization by about one point for every 2.4 um of height.
     - Utilization check on the routed slice, 50.9% (r10). The outline
       was not cut, so the slice stays under 52% (fails, listed).
   * - change 5
     - Channel widths. The flow places the slices on a grid of 0.432 um in
       x and 0.27 um in y. Rounded to the nearest grid point, the corners
       at x = 68, 260, 452 and 644 um and y = 4 and 140 um give column
       channels of 12.24, 11.81 and 12.24 um and a central channel of
       12.08 um, over the 12 um limit. The first corners (x = 248, 428)
       already gave 12.14 um.
     - low
     - Corners on the grid that keep every channel at most 12 um:
       x = 67.824, 259.632, 451.44 and 643.248 um, y = 4.05 and 139.86 um,
       every channel about 11.8 um.
     - The top's floorplan with these corners gives channels of 11.81 to
       11.82 um, and the channel check reads 11.824 um at most on the
       routed top (passes, r10).
   * - change 6
     - Scan order at the top. With the top's own segment stitched ahead of
       slice 0, the scan inputs of ``u_slice_0`` are driven by the top's
       last scan flops in the layout but by the ``scan_in`` ports in the
       RTL and the synthesized netlist. The sign-off comparison of the
       final netlist then finds 16 slice inputs that differ, and an
       inserted-scan entry can name only ports.
     - low
     - Stitch the top's own segment behind slice 7, which stands next to
       the top's logic, so each chain runs from ``scan_in`` through the
       eight slices and the top's segment to ``scan_out``, and every slice
       pin keeps its RTL connection. Chain lengths and hops are unchanged.
     - The top's sign-off equivalence and RTL checks (passes, r09, r14).
       The scan shift simulation of the top, which counts the whole chain
       (passes on the routed netlists, r14).

Checked and found to hold:

* The die from the slices and channels, 4 + 52 + 12 + 4 x 180 + 3 x 12 + 4
  = 828 um by 4 + 124 + 12 + 124 + 4 = 268 um, is 3.09 to 1. The top's
  own logic (3,050 um2 at synthesis) takes under a quarter of its
  52 x 260 um column.
* Pins. The slice's 121 pins, with a free track on each side, take 363 of
  about 3,450 M5 tracks clear of the straps on its 180 um edge. The top's
  299 pins sit on 260 um of the west edge (5,400 M4 tracks), and the
  densest group puts 128 pins in 100 um.
* Channel tracks. All eight links, 696 wires, pass the west end of the
  central channel, which has 250 M4 and 187 M6 tracks along it. The rest
  run on the M6 tracks over the slices, about 1,750 over each row after
  the top's straps. The last stations of the two slices of a column, 174
  flops or about 65 um2, fit the 180 x 10 um of channel in front of them.
* Link hops to the far column. A far link covers about 680 um in two hops
  of about 340 um, 150 to 190 ps each at the slow corner, well inside the
  cycle.
* Scan hops. A hop between neighbouring slices of a row is one column
  pitch, 192 um, about 265 ps in func mode against the slice's 0.30 ns
  port budget.
* Port budgets. The last request station and the first response station
  stand within about 20 um of the slice's pins in every position, so the
  slice's budgets of 0.30 ns hold.
* The north band is 40 um tall instead of 32 um. Global route at
  placement shows no overflow at 180 x 124 um.

Not decided by the review:

* Static IR drop with the larger die. The bump array keeps one bump per
  rail every 50 um, 16 x 5 = 80 per rail, so each bump still feeds about
  2,500 um2, and the slice's path from its M5 straps to its cells is no
  longer than before. The current per um2 changes, however. The slice's
  memories (8.4 mW) spread over 14.5% more area, and its logic, with 32%
  more cells than the estimate, draws about 15% more current per um2 than
  the plan assumed. No fault is shown, and the split of 1.75% for the top
  and 0.75% for the slice was then measured by sign-off on the routed
  levels: the slice drops 0.39% (passes, r08), and the top, fed at the
  bump array, dropped 0.95% on VDD but 3.32% on VSS (r09). The top's M8
  straps stood off the VSS bump rows. With them under each rail's own
  rows the top drops 1.16% and 1.42% with the slices at the
  specification's SRAM power (r12).

Review of the first full pass
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 28 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The workload's busiest slice absorbs 0.27 updates a cycle with two
       thirds of its context cycles and most bank cycles idle, while the
       crossbar holds fewer than two credits for it in 40% of cycles.
     - high
     - The top's and the slice's ceilings and the cycles of one update
       were measured first (r11). The slice fed without limit filled its
       window at either link latency, so the credits stay at 24. The delta
       reaches a context two cycles after its voxel, a dispatched update
       waits in the window's product register and starts in the cycle a
       context is idle, leaf read-modify-writes overlap on a bank, and the
       level-3 cache holds 64 entries.
     - Workload run with per-slice statistics, 1,168 to 1,598 updates per
       kcycle against 2,000 (fails, listed, r11). Slice pipeline model
       with the dropped leaf read (passes).
   * - R14
     - The clock split of 350 ps to a slice pin and 230 ps inside left the
       top 11 to 32 ps short while the slice used 181 ps.
     - low
     - Split revised to 400 ps and 200 ps. The flat cap of 600 ps and skew
       of 100 ps are unchanged.
     - Flat clock check at the slow corner over every flop and SRAM clock
       pin of both levels, with the split at each slice pin. At RTL freeze
       on the 52% outline: 361.7 to 391.2 ps to the slice pins and 187.2 ps
       inside (passes, r13). On the throughput RTL: 351.6 to 381.0 ps to
       the pins, but 200.5 ps inside the slice, behind the window's gated
       branches (failed, r14). The RVT clock gates were the slowest stage
       of the latest branch and are now SLVT like the tree's buffers; the
       top's spine runs got lanes of their own and the column buffers
       drive the slice pins (r16). 346.6 to 372.4 ps to the pins and
       184.0 ps inside (passes, r17).

Review of the change for release 1.1
------------------------------------

Release 1.1 adds a queue of 16 updates for each slice in the top and a
gather of two updates of one leaf group into one descent in the slice, for
the throughput goal (r20, r22). The change was worked through for marker
order, window races, prunes and splits, and timing, before its RTL was
merged.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 28 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - A frame ends while slice 2's queue holds 30 updates. The traversers
       are idle, so the marker goes straight to every link and slice 2
       applies the 30 updates in the next frame. A configuration marker
       gives them the new increments, an origin change writes old-origin
       updates into the cleared map, and ``stat_idle`` rises with updates
       still queued.
     - high
     - A marker is sent only when the traversers are idle and every
       slice's queue is empty, and then goes down every link in one cycle.
       No update enters a queue while a marker waits. The drain before a
       map clear and ``stat_idle`` wait for empty queues. Queries bypass
       the queues.
     - Link model with the queues, whose fault switches for a marker
       passing a queued update, an idle status that ignores the queues and
       a marker that blocks the queues each give their counterexample
       (passes). Crossbar unit bench with a marker sent over a non-empty
       queue as its failing input (passes). markerqueue part of the corners run
       (passes).
   * - R16
     - Two misses of one voxel arrive on consecutive cycles and hold two
       window entries. A gather led by a sibling's hit takes both for one
       child slot and drops one. A hit merged into an entry in the cycle
       that a gather takes it is lost, and a gather that looks past a
       marker applies a next-frame update early.
     - high
     - A gather is formed in its dispatch cycle only from entries that one
       dispatch could take then (the dispatch's epoch, unclaimed, not an
       arriving lane's merge target), in one leaf group, with a voxel other
       than the picked entry's, and both entries are claimed at one edge.
       Each freed entry returns one credit.
     - Slice pipeline model with the gather and its fault switches (see
       the chapter Model checking). Slice unit bench with its gather
       monitor, which fails on a sibling compare that ignores the voxel
       and on a partner taken as an arriving lane's merge target (passes).
       samevoxel part of the corners run (passes).
   * - R17
     - Seven children of a group sit at one value and child A one step
       from it. A gather brings a miss for A and a hit for B. A prune check
       that compares the other entries as read finds them equal to A's new
       value and prunes, losing B's hit. A split likewise carries one new
       leaf and loses the other gathered update.
     - high
     - The update stage forms the whole new word from both gathered
       children. The prune check compares all eight new entries, and a
       split writes both children into the new level-4 group.
     - gatherprune and gathersplit parts of the corners run, which
       fail when the prune check
       compares one other entry only and when the lock table holds no lock
       (passes). Slice unit bench, which fails on a prune check of the
       first child alone (passes).
   * - R18
     - A leaf-group compare after the 24-entry dispatch pick lies in series
       with paths that synthesis already leaves 73 ps short, and an added
       stage moves the delta past a cached context's first leaf read. If
       the update stage takes two cycles, the leaf and modify waits must
       cover both, or slice mutant 92's lost write becomes real.
     - medium
     - The gather holds two children, as the measured stream calls for
       (r20). The leaf-group compare runs at the window's input beside the
       voxel compare, the partner is chosen a cycle ahead, and both deltas
       leave the same scaling pipeline. The update stage keeps one cycle,
       with a second adder beside the first.
     - Sign-off timing of the routed slice at the slow corner, +57.8 ps of
       setup with scan flops, clock gates, OCV and uncertainty (passes,
       r24, and the same on the same slice in r27). bankquery part of the corners run, which fails with the leaf wait in the
       update stage held low on any bank port (passes).

Mutant survivors of release 1.1
-------------------------------

Each mutant that survived the sign-off's mutant check of r24 was given a
better test or shown to change no port in any reachable state (run r26).
In the whole sign-off runs of r27 the top's check caught 26 of 30 (86.7%)
and the slice's 29 of 30 (96.7%). The survivors left are top 7, 9, 14 and
18 and slice 22, the five shown below to change no port. A survivor of the second kind is an equivalent mutant of the
RTL as it stands, found by reading the RTL and by monitors over every
bench run, not by a proof.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mutant
     - Fault
     - Finding
     - Covered by
   * - top 2
     - Slice 3's lane-1 merge compare takes window entry 3 as mergeable in
       any state.
     - A lane-1 arrival of entry 3's last voxel loses its merge, or in a
       rarer case merges into another voxel's new update.
     - converge part of the corners run, timed in every slice (fails on
       the fault, passes on the design)
   * - top 7
     - Traverser 3's registered z step flag stuck at 1.
     - A ray with no z step has a z magnitude of 0, so its x-z and y-z
       differences never fall below zero, and z can win only for a ray
       that takes no step. No port can see it.
     - zsteps part of the corners run, rays stepping in z in every sign
       and at the ties between axes, exact values (passes)
   * - top 9
     - Slice 4, port 2: bit 0 of the returned read's context held at 0 in
       the share compare.
     - The compare of context 1 alone changes, and only when context 1's
       own read returns, when context 1 is in its data state and does not
       request. No port can see it.
     - monitor over every run, 745 such reads, none with context 1
       requesting (r26)
   * - top 14
     - Slice 3's ready flag in its first response station stuck at 1.
     - The flag is the slice's status after reset and map clear, not a
       handshake, so response back-pressure never reaches it. Reset and
       map clear reach all eight slices in the same cycle, and the top
       only ANDs the eight flags, so they are always equal. No port can
       see it unless one slice could be reset or cleared alone, which the
       design does not allow.
     - monitor over every run, the eight flags low together for 16,069
       cycles and never apart (r26)
   * - top 18
     - Slice 1's prune engine: context index bit 0 cleared in reset and
       clear cycles.
     - The engine goes idle in those cycles and the next accept reloads the
       register before any reader uses it. No port can see it.
     - monitor over every run, 24 prunes in slice 1, 11 on odd contexts,
       7 of them with the even partner active; 4 in the corners run (r26)
   * - slice 1
     - A bit of the partner's second miss term held at 1.
     - Matters only for a gathered partner with exactly 16 merged misses.
     - partnercount part of the partners run (fails on the fault)
   * - slice 22
     - Context 0 loads the dispatched voxel in every idle cycle.
     - Every reader of the voxel register picks a busy context. No port
       can see it.
     - copies with the fault in slice 0 and in every slice pass all runs,
       with every slice's outputs equal cycle by cycle (r26)
   * - slice 103
     - The allocator's bank pointer advances twice after each refill.
     - Groups come from banks 0 and 2 alone, which changes only the rate.
     - workload run held to the specification's 2,000 updates per kcycle
       (1,946 on the fault)
   * - slice 106, 110
     - Two write conditions of the gather's pair table.
     - A wrong or stale pair bit gathers two entries of different 2-cubes.
     - pairorigin and pairreuse parts of the partners run (fail on the
       faults)

Mutant survivors of release 1.3's control draw
----------------------------------------------

The top's control draw in the sign-off of r32 kept four survivors, which
were read and run in r33. Two change a port and are caught by new parts
of the corners run. The other two change no port in any reachable state,
found by reading the RTL and by monitors over every bench run, not by a
proof, so they stay survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mutant
     - Fault
     - Finding
     - Covered by
   * - top 92
     - Slice 1: the younger lane's pair write of window entries 7 and 19
       never taken when it writes entry 19.
     - A stale pair bit gathers the update that reuses entry 19 into the
       2-cube of a newer voxel in entry 7, and the update is lost.
     - pairhigh part of the corners run (fails on the fault)
   * - top 94
     - Slice 4: a context loads its uniform flag from a leaf-write result
       in any state, not only in its update state.
     - A context's result arrives only while it waits in its update state,
       because the update stage takes a descent read on the same terms
       that move the context there. The flag is read only in the write
       state, entered with the flag just loaded. No port can see it.
     - monitor over every run, 94,857 results, none outside the update
       state (r33)
   * - top 95
     - Slice 3, root port: a prune never loads the write buffer.
     - A prune rewrites a level-3 group in a bank, and its read group has
       bit 10 at zero, so the root port never grants a prune read. No port
       can see it.
     - monitor over every run, 1,278 prunes on the bank ports, none on a
       root port (r33)
   * - top 98
     - The crossbar's second-update term of slice 7 takes traverser 1 as
       being in slice 7.
     - While traverser 0 updates slice 7 and traverser 1 another slice,
       slice 7's queue takes an entry of zero, which marks its local voxel
       0 observed.
     - fourslices part of the corners run (fails on the fault and on the
       same fault for other slices and traversers)

Review of the change for release 1.2
------------------------------------

Release 1.2 puts spare modules into the base layers of both levels and adds
the stage that a fix made in metal and via layers only will use. The plan
for it was worked through for the start of a fix, the routing of a patch,
the clock and scan structure and the crowded channel, before the flow was
changed.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 28 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The base database is rebuilt whenever ``rtl/`` moves, since every
       stage's stamp follows it. A fix edited into ``rtl/`` resynthesizes
       and rebuilds every stage, the patch's cut nets and clock leaves
       (generated names) need not exist in the new base, and the frozen
       check judges against the wrong start.
     - high
     - From release 1.2 the base design's RTL and scripts stay as they
       are, so that make rebuilds the base bit for bit, and the base's GDS
       checksums are recorded. A fix is a script on that database, with
       any RTL or test change as a patch in ``eco/`` applied to a copy,
       under a sign-off configuration of its own.
     - ``make base-check``, which compares both levels' GDS with the
       recorded checksums, on the build of a clean checkout (passes, r29,
       and on another machine in r30); the ECO stage runs the same
       comparison before it applies a patch
   * - R20
     - A metal-only stage cannot add hold or slew buffers, yet the router
       also moves neighbours and clock trunks, so a function-neutral patch
       could take the slice's inside clock past 200 ps (6.9 ps left in
       release 1.1) or a hold slack of about 13 ps below zero, with nothing
       left to repair it.
     - high
     - The stage routes the touched nets with every other net held as
       special wiring and splices the result back. The clock split and flat
       timing checks run on the result.
     - The trial ECO of both levels (r31): the comparison with the base
       shows every held net's wiring unchanged (49,536 slice and 47,512
       top nets), and flat setup and hold, insertion delay, skew and the
       clock split equal the base's to 0.1 ps
   * - R21
     - Spare gates set dont_touch cannot be rewired, since the tool
       refuses to change a dont_touch instance's connections, as it stops
       the tree builder on a dont_touch flop.
     - medium
     - Spares are held by their FIXED status, with dont_touch on the gates
       and ties only. The ECO stage clears dont_touch on the patch's cells
       before it edits them.
     - The trial ECO (r31), which rewires two inverters and a flop of a
       module in each level, clearing dont_touch on the four spare cells
       that it edits; the frozen check counts no cell added, removed,
       resized or moved
   * - R22
     - The channel is crowded (about 9.8 um inside its halos). With spares
       placed only where room is left, one station region without a module
       blocks any fix of a link stage, which must be made alike on all
       eight links to keep their equal latency of four cycles.
     - medium
     - One module is reserved in each of the 16 station regions before the
       stations are placed, and counted in the top's total.
     - Spare-distance check, which lists every station region's module and
       its farthest member (passes, r29)
   * - R23
     - Modules inserted before scan stitching are taken into the chains by
       the stitcher, which takes every scan flop, and break shift with their
       tied clocks. Modules inserted between stitching and the incremental
       placement leave their grid places.
     - low
     - Places are reserved before global placement, modules are inserted
       after stitching and the incremental placement, fixed after the first
       detailed placement, and the stitcher skips spare names.
     - Scan shift checks of both levels on the new base, with the chain
       lengths of release 1.1 (passes, r29)

Review of the change for release 1.3
------------------------------------

Release 1.3 mends three faults of the function and restores two timing
checks that were weaker than the documents said. Each fault has a part of
the corners run that fails on release 1.2 and passes on release 1.3 (r32).

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 28 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The update stage adds the whole merged delta of a window entry to
       the old value and clamps once, which equals applying the updates
       one by one only while the old value lies inside the limits in
       force. After a configuration that narrows the limits, or for an
       unknown voxel whose 0 lies outside them, eight misses that take
       +896 to -214 one by one read -112.
     - high
     - The slice keeps the range of values that the map can hold (0 and
       the limits of every configuration since the last reset or clear).
       While that range does not lie inside the limits, the product
       register hands each entry's updates to the descent one at a time
       and no entry is gathered, so each update is clamped on its own.
     - narrowing part of the corners run (release 1.2 reads -112, 110 for
       eight hits on an unknown voxel under a minimum of +100); the slice
       bench's lanes with values outside the limits (release 1.2 reads
       488 and 100 where 194 and 120 are right); the rate that the
       one-at-a-time hand-over gives, 1,614 updates per kcycle on the
       workload's frames, by ``make handover-rate`` (r36)
   * - R25
     - The traverser lets an axis whose crossings are used up take a tie.
       An axis that steps down and ends exactly on a cell boundary then
       takes the last step, so the hit lands in a cell that the ray never
       enters and the end point's cell gets nothing.
     - high
     - Each axis counts its own crossings and leaves the choice when they
       are used up, in the traverser and in the reference model.
     - endcell part of the corners run and the edges run, with the ray
       from (2860, 2560, 2688) to (2816, 2816, 2688) and ties between x
       and z and between y and z; the traverser bench against the model
   * - R26
     - Both adders of the update stage test the clamp maximum first, so a
       clamp minimum above the clamp maximum gives the minimum after a
       miss, where the formula gives the maximum for every update.
     - medium
     - A registered flag of crossed limits turns the minimum's case into
       the maximum, which is min(max(sum, minimum), maximum), without a
       gate in series with the sum.
     - inverted part of the corners run (release 1.2 reads +100 where
       -100 is right); the slice bench's crossed limits
   * - R27
     - The flat timing sessions read only the top's SDC, whose derate of
       5% covers every cell, so the SRAMs' own 10% derate of the slices'
       SDCs was missing from every flat path through a bank or a bitmap,
       up to 11 ps optimistic.
     - medium
     - Each flat session derates the 40 SRAMs by 10% and stops unless it
       finds exactly 40.
     - flat timing in both modes at both corners (r32); the failing input
       ``flat-timing-no-srams`` of the project checks' self-test
   * - R28
     - Both modes held ``scan_en`` by case analysis, so no path from it
       into a scan enable, clock gate test enable or SRAM chip enable was
       timed at any level.
     - medium
     - The shift mode leaves ``scan_en`` free at its 2.0 ns budget at both
       levels and in flat timing, and the flat session reports its slack
       and settle time.
     - sign-off timing of both levels in shift mode and flat shift-mode
       timing (r32), which give the settle time in the integration notes

The z step flag of a traverser, whose stuck-at-1 mutant survived in
release 1.1 (top 7 below), is live state now that each axis leaves the
choice on its own. A copy of the RTL with that flag stuck at 1 in all four
traversers fails the edges and corners runs. The mutant draw of release
1.3 holds no mutant of it.

Other checks
------------

These tests cover rules that no finding named.

==================================  ==================================================
Test                                Covers
==================================  ==================================================
link bench (link latency script)    4 cycles each way for every slice (passes)
reset run                           reset mid-traffic and a transfer in the first
                                    cycle after it (passes)
edges run                           the exact traversal at the map's faces (passes)
converge part of the corners run    the same cycles in every slice for bursts that
                                    merge on both lanes; fails when slice 3's lane-1
                                    merge compare takes a freed entry (passes)
IR split check                      the 1.75% and 0.75% split of the drop; VSS
                                    missed at the top (r09, r10), passes on the
                                    rebuilt grid (r14)
==================================  ==================================================
