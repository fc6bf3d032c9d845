Design review
=============

The architecture of Aquamarine-OMU was reviewed before design work by
engineers who had no part in it, each fault shown by a concrete case. The
table keeps each fault, its severity, the fix made to the architecture and
the test or run that covers it. A second review of the architecture added
the cases named "second review, case N".

A test marked planned has not been run yet. Runs of the top-level
testbench are named by their run (workload, config, origin, mapfull,
queries, splitprune, edges, backpressure, reset).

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
     - splitprune run, Murphi slice pipeline model, assertion that no group
       is allocated twice (planned)
   * - R2
     - Back-to-back queries to one slice need more bank reads than four
       single-ported banks give, a query slips, and its response takes the
       next query's place in the in-order merge.
     - high
     - At most two queries in flight per slice, on opposite cycle parities.
       ``qry_req_ready`` is registered and admission runs on a skid
       register.
     - queries run, Murphi link model (planned)
   * - R3
     - With the roots in the banks and no bank rule for new groups, every
       update reads one bank and the sensor's slice reaches 0.17 to 0.44
       updates a cycle.
     - high
     - Roots in flops and new groups spread over the four banks, about 0.8
       updates a cycle per slice.
     - workload run, per-slice update count and bank use (planned)
   * - R4
     - Configuration and frame end were not ordered against updates, so a
       hit of one frame could pass a miss of the previous one or merge with
       it.
     - high
     - Both are markers that drain the traversers, take a credit and a
       window entry in every slice and are never merged across.
     - config run, Murphi link model (planned)
   * - R5
     - The throughput formula asked for 4.0 updates a cycle at 24
       contexts, the traversers' peak.
     - medium
     - Target ``2 + (min(C, 16) - 8) / 8``.
     - workload run against the specification's throughput goal (planned)
   * - R6
     - A slice fills on a wall, and a split that runs out of groups halfway
       leaves groups that nothing frees.
     - high
     - A split reserves all its groups or none, and a drop sets map full
       and the drop count. The workload stays below about 900 groups per
       slice.
     - mapfull run, workload run fails on any drop (planned)
   * - R7
     - Idle, map full and the drop count reached no port, so the bench
       could not end its window and synthesis would remove the logic.
     - high
     - ``stat_idle``, ``stat_map_full`` and the status query.
     - workload run ends on ``stat_idle``, mapfull run reads the status
       (planned)
   * - R8
     - An origin change left the old map in place, so old walls appeared
       shifted under the new origin.
     - medium
     - An origin change drains the unit and clears the map, and queries
       use map cells.
     - origin run (planned)
   * - R9
     - The platform's macro models OR each write into the old word and
       read X after a cycle without chip enable.
     - medium
     - The project's own overwrite models, named in sign-off, and read
       data used only after a read.
     - unit test of the macro model that fails on OR writes, bench and
       gate-level runs on the model (planned)
   * - R10
     - A 150 x 110 um slice held 52% only at synthesis, and reached 55 to
       58% once routed.
     - medium
     - Slice 168 x 116 um, die about 780 x 252 um, outline set again from
       the routed area at RTL freeze.
     - utilization script on the routed slice (planned, script not yet
       written)
   * - R11
     - The far slice's sinks needed 550 to 700 ps of insertion against the
       600 ps cap.
     - medium
     - Split cap of 350 ps to the slice clock pin and 230 ps inside, LVT
       clock buffers with SLVT on the spine, a trial tree at the
       floorplan.
     - flat insertion delay and skew script at the slow corner, trial tree
       run record (planned, script not yet written)
   * - R12
     - The banks block M1 to M4, and two banks' read data and a write group
       crossing the north band took about 65% of its tracks.
     - medium
     - Each bank's read register, child select, update and write-back data
       stay in the logic column beside its pins.
     - slice global route with no overflow and its congestion picture in
       the run record (planned)
   * - second review, case 1
     - A prune frees a group while another context, waiting on its lock,
       still holds its index. That context then updates the freed group
       and its hit is lost.
     - high
     - A prune re-reads the parent under its lock and commits only if no
       other context holds the group's index, and is skipped otherwise.
     - splitprune run, Murphi slice pipeline model (planned)
   * - second review, case 2
     - Port delays had no stated clock reference. Counted from the ``clk``
       pin, the query output would keep only 21 ps after the insertion
       delay.
     - high
     - Port budgets count from the mean clock arrival at the registers,
       which sign-off checks.
     - sign-off timing of both levels, flat timing script (planned)
   * - second review, case 3
     - With ``qry_rsp_ready`` held low for long, admitted queries keep
       returning responses that no finite buffer holds.
     - high
     - A 16-entry response FIFO, with a credit for every admitted query
       returned only when the planner accepts the response.
     - backpressure run (planned)
   * - second review, case 4
     - Updates along one ray through a 16-voxel cube all read one level-1
       word, which limits a slice to about 0.5 updates a cycle.
     - medium
     - A small flop cache of level-1 groups, or one bank read serving
       every context waiting for that word.
     - workload run with per-bank use (planned)

Other checks
------------

These runs cover rules that no finding named. None has run
yet.

==================================  ==================================================
Test                                Covers
==================================  ==================================================
link bench (link latency script)    4 cycles each way for every slice (planned)
reset run                           reset mid-traffic and a transfer in the first
                                    cycle after it (planned)
edges run                           the exact traversal at the map's faces (planned)
IR drop script                      the 1.75% and 0.75% split of the drop (planned,
                                    script not yet written)
==================================  ==================================================
