Aquamarine-OMU specification
============================

Aquamarine-OMU is the occupancy mapping unit of a drone and robot
navigation SoC. It keeps a map of 128 x 128 x 128 voxels, each with an
observed flag and a clamped log-odds value, and updates it from the depth
rays that the front-end sends. The planner reads single voxels back through
a query port. The unit is built in ASAP7 at 850 MHz at the slow corner (SS,
0.63 V, 100 C) as a top level, ``omu_top``, that holds the ray path and the
crossbar, and eight copies of one hardened map slice, ``omu_slice``, that
hold the map.

The ports, packet formats, entry format, link lanes and latencies are
given in the chapter Interface. This chapter describes how the unit works
and how it is built.

Normal operation
----------------

Ray stream
~~~~~~~~~~

You send ray packets on the 128-bit valid/ready stream (``ray_valid``,
``ray_ready``, ``ray_data``). A ray packet holds the sensor origin and the
end point as signed fixed-point world positions. The unit accepts one
packet a cycle while ``ray_ready`` is high. Configuration and frame-end
packets share the stream and keep their place in it.

Traversal
~~~~~~~~~

The ray setup subtracts the map origin, clips the ray to the map and
computes the step signs, crossing parameters and step counts of a 3D
DDA. It drops a
ray whose bounding box misses the map, and a traverser stops a ray once it
has left the map. Four traversers walk rays in parallel, each emitting
one voxel update a cycle. Every visited cell inside the map gets a miss,
and the end cell gets a hit unless the packet's max range bit is set. The walk is defined to the
bit in the chapter Interface, section Voxel traversal, and the reference
model uses the same integer arithmetic, so the set of updates of every ray
is exact. The order of the updates of one ray is free.

Crossbar and links
~~~~~~~~~~~~~~~~~~

The map is divided into 64 subvolumes of 32 x 32 x 32 voxels, and slice
``k`` owns the eight subvolumes whose Morton index has low bits ``k``. The
crossbar steers up to four updates a cycle to the slices, at most two to
one slice, and merges updates to the same voxel in the same cycle into hit
and miss counts. Each update travels on one of the two 32-bit lanes of that
slice's request link.

The crossbar keeps a credit count for each slice's coalescing window of 24
entries. A credit comes back 14 cycles after its grant when its update
waits in no queue: 3 cycles to the slice's pins, 4 through the slice's
input register, arrival stage and dispatch, 3 until the credit leaves the
slice's output register, and 4 back to the crossbar's count. At the peak
of two lanes a cycle a slice would need 28 credits for the round trip
alone. The workload's busiest slice never runs at that peak for long,
though. Fed without limit it fills its window in 97% of cycles at either
link latency (run r11), so its own descent sets its rate, not the credits,
and 24 entries are kept.

Each slice has an update queue of ``SLICE_QUEUE_DEPTH`` entries between
the crossbar's lane select and its output register. The crossbar grants up
to two updates a slice while that slice's queue has room, and the output
register takes up to two from the queue's head as the slice's credits
allow. A traverser whose slice is short of credits therefore keeps working
until the queue is full, rather than stalling at once and leaving the
other slices without work. An entry holds 24 bits (the lane's counts and
local voxel), and the lane is rebuilt on the way out. An update leaves the
output register one cycle later than without the queue. Queries bypass the
queues: a query goes straight into lane 0 of its slice's output register
(of every slice for a status query), and only one queued update can share
that cycle in lane 1, so the query keeps its fixed latency. The depth's range and the rules that the
queues keep are given in the chapter Interface, section Update queues.

The request link takes exactly 4 cycles from the crossbar output register
to the slice's input queue, and the response link exactly 4 cycles from
the slice output register to the response merge. Both latencies are the
same for all eight slices, so a broadcast marker lands in every slice in
the same cycle and responses need no reorder buffer.

Slices
~~~~~~

Each slice holds eight subtrees, one for each of its subvolumes. A subtree
is a root group and four levels of groups below it, which cover cubes of
16, 8, 4 and 2 voxels. A group is eight 16-bit entries in one 128-bit
word, and an entry is either a leaf (observed flag and a signed 14-bit
log-odds value in units of 1/256) or a pointer to a child group. The eight
root groups are held in flops, and every other group is one word of one of
four banks, so all 1,024 bank words can be allocated.

An update enters the coalescing window, where updates to the same voxel
are merged into hit and miss counts. The window dispatches one update a
cycle into its product register, which holds it until a descent context is
idle and hands it over in that cycle. While a value outside the clamp
limits in force can be in the map (chapter Interface, section Updates
inside a slice), the product register hands its counts over one update at
a time, a hit while hits remain and then the misses, each to a context of
its own, and no entry is gathered. The slice keeps the range of values
that the map can hold (0 and the limits of every configuration since the
last reset or clear) beside the configuration registers for that
decision. The context starts at once with the
voxel. Its delta (each count times its increment, summed) follows two
cycles later, in time for the context's first leaf read when it starts at
a cached level-3 group. A cache of 64 level-3 group indices, one for each
4-voxel cube by its low cube bits, lets most updates skip the root and the
two levels above. A pointer to a level-3 group is never removed, because a
prune frees only groups of single voxels, so a cache entry stays good
until the map is cleared. Otherwise the context walks from the root
down. Each level takes two cycles. In the first, the bank
captures the address. In the second, the read data register feeds the
child select (8 to 1 by the voxel's octant at that level), the pointer's
bank field, the bank arbitration and the next address. This loop is the
slice's critical path.

At a leaf, the slice applies the saturating update. A leaf that covers
more voxels than the one updated is first split down to that voxel's own
entry at level 4. Before it writes anything, the split checks that the
bitmap holds a free group for every level still to be built and reserves
them all. It then writes eight copies of the old leaf into each new group,
and writes each pointer only after its child group is written.

After a group is written, the slice checks whether its eight entries are
now equal leaves. If so, it prunes the group. The prune locks and re-reads
the parent, and commits only if no other descent context holds the group's
index, which it finds by comparing the group against every context's
current group index. When the prune commits, the leaf is written into the
parent entry and the group is freed. Otherwise the prune is skipped and the
group stays, so that a later update may prune it. A prune examines only the
group just written, so one update prunes at most one level. A freed group
is quarantined until every context and query that could hold its index has
passed.

The group lock table prevents two contexts from changing one group at
once. A group is locked from the read of its word until its write-back,
and a context whose next read meets a locked group waits. The parent word
of a split or prune stays locked from its read to its write.

Each bank is single-ported. Every cycle, each bank serves the query
pipeline first, then writes, then context reads.

Each bank has one write buffer, which takes the word read for a
modification and then the modified word. A split's or a prune's read waits
until the bank has no other modification in flight. A leaf read only
waits until no other word to modify is in its data cycle, so it can
overlap the update stage and write-back of the leaf before it, and a bank
then serves a read-modify-write every two cycles. The write-back has
priority over every read, but a query can hold it back. When the buffer
still holds the earlier word at the end of a leaf read's data cycle, the
leaf's data is dropped, its context releases the group lock, and it asks
for the read again. With the roots in flops
and new groups spread evenly over the banks, a full-depth update costs four
reads and one write, so a slice sustains about 5 accesses / 4 banks = 0.8
updates a cycle where the accesses spread evenly. Updates along one ray
through a 16-voxel cube all read the same upper words. The level-3 cache
removes most of those reads, and a bank read also serves every other
context that waits for the same word above the leaves. The workload run
prints each bank's use.

Queries
~~~~~~~

You query a voxel by its map cell (0 to 127 on each axis) on the 64-bit
query port. The response carries the request's tag and the leaf entry
that covers the voxel, so an unobserved voxel reads 0x0000. A status query
returns each slice's map-full flag and drop count instead.

A query lane at a slice's pins in cycle ``t`` is answered at the slice's
pins in cycle ``t + 13``, for voxel and status queries alike,
and responses return in the order of their requests. Queries take the
first bank slot in the slice and are never held back by updates, so the
value returned for a voxel with updates in flight is the value before or
after any of them.

``omu_qry`` admits a query to a slice only when that slice has no other
query in flight on the same cycle parity, which allows at most two queries
in flight per slice. ``omu_rsp_merge`` holds a response FIFO of 16
entries. ``omu_qry`` takes one credit for every query it admits, status
queries too, and gets it back only when you accept the response
(``qry_rsp_valid`` and ``qry_rsp_ready`` both high). ``qry_req_ready``
falls while no credit is left, so no response is lost however long you
hold ``qry_rsp_ready`` low.

Configuration
-------------

A configuration packet sets the hit increment, the miss increment, the two
clamp limits and the map origin. Their formats and their values after
reset are given in the chapter Interface, section Ray packets. Every
update uses the configuration that was in force when its ray was
accepted. A configuration that keeps the origin in force changes only the
increments and limits. A configuration with a new origin also clears the
map (see Reset and map clear).

Frames and markers
------------------

Configuration and frame-end packets are ordered markers. A marker waits in
the ray path until the traversers have emitted every update of the rays
ahead of it and every slice's update queue is empty. It then goes down
every request link in the same cycle, in a cycle with no update, and takes
a credit and a window entry in every slice.
No update is merged across a marker, in the crossbar or in a window. A
slice applies a configuration only when every entry ahead of it has
completed.

``stat_idle`` is high when the ray path and every update queue are empty,
no request is on any link, every slice has an empty window and no active
context, and every frame-end marker sent has retired. Wait for
``stat_idle`` before you read the result of a frame.

Per-frame update bounds
-----------------------

The updates of one frame to one voxel can be applied in any order and
coalesced. Each application is ``v = min(max(v + inc, clamp_min),
clamp_max)``. Where no clamp limit is reached within the frame, the result
is exact. Otherwise it lies between the result of applying the frame's
hits first and that of applying its misses first, each starting from the
value after the previous frame.

For example, with the default configuration a voxel at 0 that gets one hit
and one miss in a frame ends at exactly 0 + 218 - 102 = 116. A voxel at
+870 that gets the same pair can end anywhere from 794 (hit first, clamped
at 896, then 896 - 102) to 896 (miss first to 768, then 768 + 218 = 986,
clamped at 896). The testbench checks every frame against these bounds.

Reset and map clear
-------------------

``rst_n`` is synchronous and active low, and the SoC's reset controller
deasserts it in the ``clk`` domain. The top registers ``rst_n`` at the west
edge and sends it to every slice through as many stages as the request
link, so all eight slices and the top leave reset on the same cycle.

Reset clears the map to unknown, restores the default configuration, drops
every packet, update and query in flight, empties the update queues and
clears the status. After reset, each slice writes its free bitmap (32
words) and only then raises ``rsp_ready``. ``ray_ready``,
``qry_req_ready`` and ``qry_rsp_valid`` fall at the first clock edge that
samples ``rst_n`` low and stay low until every slice is ready. The logic
behind each port enters reset at that edge, and no port accepts a transfer
while it is in reset. A packet or query offered in the first cycle of
reset, while the ready outputs are still high, is dropped with everything
else in flight. Wait for ``ray_ready`` rather than count cycles.

A configuration with a new origin drains the unit, every update queue
included, and then clears the map as a reset does, keeping the new
configuration. Old voxels then read as unknown, so a wall stored under the
old origin cannot appear at a shifted place under the new one.

Map capacity and map full
-------------------------

Each slice has 1,024 groups in its banks, 8,192 in the unit. The first
voxel updated in an untouched 16-voxel cube needs four new groups, one for each
level below the root, so a slice can hold about 1,024 / 4 = 256 such
isolated voxels, and many more where updates share their upper groups.

A split that cannot reserve every group it needs allocates none. Its
window entry is dropped, two entries for a gather, and an entry can hold
several merged updates of one voxel. The slice's sticky map-full flag is
set, and its drop count rises by one for each dropped entry (it saturates
at 31). ``stat_map_full`` is high while any slice's flag is set. Only reset
or a map clear clears the flags and counts.
A status query returns each slice's flag and drop count.

The sustained workload must stay below about 900 groups in any slice, by
the reference model's count, and the workload run fails on any drop.
Map-full behaviour is tested in a run of its own.

Units
-----

Top
~~~

===================  ===========================================================
Unit                 Job
===================  ===========================================================
``omu_ray_in``       Registers the ray stream, decodes the packet kind and
                     holds markers until earlier rays are traversed
``omu_ray_setup``    Subtracts the origin, clips the ray to the map and computes
                     the DDA's step signs, crossing parameters and the step
                     count of each axis, one ray a cycle
``omu_dda`` (4)      Walks one ray, one voxel update a cycle
``omu_xbar``         Steers up to four updates a cycle to the slices, at most
                     two to one slice, merges updates to one voxel and keeps
                     a credit count per slice
``omu_slice_queue``  Queue of ``SLICE_QUEUE_DEPTH`` updates for one slice
                     (16), between the crossbar's lane select and its output
                     register
``omu_link_stage``   Register station of a request or response link
``omu_qry``          Admits queries through a skid register, routes them,
                     answers status queries and keeps the response credits
``omu_rsp_merge``    Collects the eight response links and returns responses
                     in request order through a 16-entry FIFO
===================  ===========================================================

Slice
~~~~~

=================  ===========================================================
Unit               Job
=================  ===========================================================
``omu_slice_in``   Registers the request link, returns credits and takes
                   queries aside
``omu_coalesce``   Input queue and 24-entry coalescing window, merging updates
                   to one voxel, keeping markers in order, gathering two
                   entries of one leaf group into one dispatch, and handing
                   merged counts over one update at a time while a value
                   outside the clamp limits can be in the map
``omu_hazard``     Group lock table, holding each group from read to
                   write-back
``omu_descent``    The descent contexts, each with its voxel, delta, level,
                   path of group indices and a gathered sibling's octant
                   and delta
``omu_bank_arb``   Per-bank choice each cycle of query, write or context read
``omu_update``     Saturating update of both gathered children, split
                   decision and prune check over the eight new entries
``omu_alloc``      Free-group allocator over the bitmap, spreading new groups
                   over the four banks
``omu_slice_out``  Registers the response link
=================  ===========================================================

The number of descent contexts is the parameter ``DESCENT_CONTEXTS``. Any
value from 8 to 24 is accepted, and the design uses 8. The setting is the
one that brings the slice nearest 22,000 cells. At the first synthesis
every setting came out larger (29,037 cells at 8, 36,412 at 16 and 44,972
at 24), so 8 is the nearest.

Memories
--------

=============  ====================  =============  =========  =====  ====================
Memory         Macro                 Size (um)      Per slice  Total  Wrapper
=============  ====================  =============  =========  =====  ====================
group bank     ``fakeram_256x128``   16.72 x 84.0   4          32     ``omu_sram_256x128``
free bitmap    ``fakeram_32x46``     6.08 x 11.2    1          8      ``omu_sram_32x46``
=============  ====================  =============  =========  =====  ====================

A bank word is one group, and the group index holds the bank in bits 9:8
and the word in bits 7:0. The bitmap holds one free flag for each of the
1,024 groups in bits 31:0 of its 32 words, and the word's free count in
bits 45:32.

The wrappers hold chip enable low while ``scan_en`` is high. Read data is
used only in the cycle after a read. The platform's simulation models OR
each write into the old word and read X after a cycle without chip enable,
so the project simulates both macros with its own overwrite models
(``tb/macros``), which sign-off also uses. The macros have only a typical
timing view, so every figure that rests on them is an estimate and carries
a 10% derate.

Throughput
----------

Sustained, the unit absorbs ``2 + (min(C, 16) - 8) / 8`` voxel updates a
cycle, where ``C`` is ``DESCENT_CONTEXTS``.

=========  ======================  =====================
Contexts   Updates per cycle       Updates per kcycle
=========  ======================  =====================
8          2.0                     2,000
12         2.5                     2,500
16         3.0                     3,000
24         3.0                     3,000
=========  ======================  =====================

The target stops at 3.0, because at 24 contexts the formula without the
bound would ask for 4.0, the four traversers' peak, which no real window
reaches. With its 8 descent contexts the design's target is 2.0 updates a
cycle, 2,000 per kcycle.

The workload run measures it on frames of depth rays from a moving sensor
in a synthetic room, which the reference model's case generator writes
(``model/make_cases.py``, case workload). Positions are in voxels of the
map, and the configuration is the one after reset.

================  ============================================================
Workload          Value
================  ============================================================
frames            8, each closed by a frame-end packet
rays per frame    120, a grid of 12 columns by 10 rows over the field of
                  view, one ray at the centre of each grid cell
field of view     60 degrees wide and 45 degrees high, pitch 0
sensor            starts at (63.3, 63.6, 31.6), next to the corner where the
                  eight slices meet, with a yaw of -2.0 degrees (looking
                  along +x), and moves by (0.2, 0.12, 0.08) and turns by
                  +0.5 degrees each frame
ray length        to the first surface of the room or a box, plus 0.3
max range         a ray whose surface lies beyond 52 voxels ends at 52 voxels
                  with the max range bit set
room              the inside of the box from (4, 16, 4) to (108, 112, 60)
boxes             six solid boxes, from (84, 70, 4) to (92, 78, 20),
                  (96, 44, 4) to (102, 54, 30), (78, 40, 4) to (83, 46, 16),
                  (98, 76, 40) to (104, 86, 52), (76, 66, 4) to (79, 70, 36)
                  and (72, 52, 4) to (77, 58, 22)
direction jitter  uniform within +-0.004 rad, drawn for the azimuth and then
                  the elevation of each ray, row by row, from Python's
                  ``random.Random(11)``
end points        rounded to 1/256 voxel
stream            packets offered in every cycle, no query during the frames
================  ============================================================

The window starts at the first ray of the second frame and ends when
``stat_idle`` rises after the last frame. The count is the reference
model's number of updates emitted by the traversers in that window, so
updates that coalescing merges still count. The run prints ``FIGURE
updates_per_kcycle N`` (1,000 times the count over the window's cycles)
and ``FIGURE descent_contexts N``, and sign-off holds the first to at least
``1000 + 125 x min(C, 16)``.

Spread over eight slices, 3.0 updates a cycle is 0.375 per slice, but the
sensor's slice carries the first cells of every ray and can receive about
1.0 a cycle. That slice depends on coalescing where rays overlap near the
sensor, so the workload run also prints each slice's update count and bank
use.

Release 1.0 gave 1,598 updates per kcycle (run r11). The top alone, on
slices that return every credit at once, carries 3,031. Slice 2, the
sensor's slice, takes about 23% of the updates, and the traversers take
their rays in phases in which it takes far more. When its window was full,
every traverser whose next update went to it stalled, and the other slices
starved, so the unit reached about twice the slice's own ceiling of 749
updates per kcycle. Run r20 found that 2,000 needs a slice ceiling of about
950 and a slice that takes more than one window entry in some cycles, and
that queues in the top alone would need about 280 updates a slice.

Release 1.1 therefore gathers, in each dispatch, the picked window entry
and one more entry of the same leaf group (the eight voxels of a 2-cube)
into one descent and one leaf read-modify-write, and adds a queue of 16
updates a slice in the top. The workload run gives 2,230 updates per
kcycle (run r22). The window's rules for a gather are in the chapter
Interface, section Updates inside a slice.

Size
----

===================  ================  ===================  =================================
Level                Cells (estimate)  Cells (synthesized)  Main contributors
===================  ================  ===================  =================================
``omu_slice``        22,000            29,037 at 8          contexts, root flops, window,
                                       contexts             lock table, bank multiplexers
``omu_top`` own      15,000            19,921               ray setup, four traversers,
                                                            crossbar, link stations
unit                 191,000           252,217              8 x slice + top
===================  ================  ===================  =================================

The synthesized counts come from the first synthesis at the slow corner,
before scan flops and layout. Release 1.1 synthesizes to 41,388 cells a
slice, where the gather's window took 4,900 more, and 28,969 in the top,
where the eight queues took 8,400 more (run r22). The slice is 7,037 cells over its estimate
at the smallest accepted setting. Its largest register groups are the
coalescing window (about 2,000 flops), the root groups (1,024) and the
contexts, and none of them is cut to reach the estimate. Sign-off's size
check allows 1.5 times the specification's planned cell counts, which are
44,000 for the slice and 30,000 for the top, so both levels are within it.
SLVT cells may be at most 35% of the cells, and LVT is not restricted.

Clock, reset and modes
----------------------

The unit has one clock domain, ``clk``, and no asynchronous clock. Every
flop has a synchronous reset or none, and there is no latch outside the
clock gate cells.

=======  ==========  ===========  =================================================
Mode     Period      ``scan_en``  Use
=======  ==========  ===========  =================================================
func     1.176 ns    0            normal operation (850 MHz) and at-speed capture
shift    10 ns       1            scan shift (100 MHz)
=======  ==========  ===========  =================================================

Both modes use 35 ps of setup and 8 ps of hold uncertainty and 5% OCV,
early and late, on cells and nets. The banks and bitmaps have only a
typical view and carry a 10% derate, at each level and flat. Setup and
hold are checked in both modes at the slow and the fast corner with
extracted parasitics, on each level and flat across both. The func mode
holds ``scan_en`` low. The shift mode leaves it free and times it from its
2.0 ns budget into every scan enable, clock gate test enable and SRAM chip
enable.

Floorplan
---------

The die is a rectangle of about 2.8 to 1, with the top's logic at the
west end and the slices in two rows of four east of it. All top pins are
on the west edge, where the depth front-end and the fabric bridge abut.

The top's outline follows the slice's. ``flow/top/settings.tcl`` reads the
slice's width and height from ``flow/slice/settings.tcl`` and derives the
die, the core, the slice positions, the top logic's region and the pin
spans from them, with 12 um channels and a top logic 52 um wide. The
floorplan stage stops if the slice's abstract has another size. The table
and the arithmetic below are written from the settings by
``make doc-outline``.

.. include:: generated/plan_outline.inc

==================  ============================================================
Item                Placement
==================  ============================================================
orientation         south row R0, north row MX
slice pins          north edge in the slice's own frame, on M5, clock pin at
                    the edge's centre
slice order         ``u_slice_0`` to ``u_slice_3`` in the south row from west
                    to east, ``u_slice_4`` to ``u_slice_7`` in the north row
                    from east to west
layers              slices M1 to M5, top M1 to M7 with M6 and M7 over the
                    slices, M8 and M9 for power
==================  ============================================================

The flow places each slice on the grid where the top's sites and the
slice's M5 tracks meet, 0.432 um in x and 0.27 um in y. Rounded to the
nearest grid point, the planned corners (x = 68, 260, 452 and 644 um)
would open two column channels to 12.24 um, over the 12 um limit. The
first column and the column pitch of 192 um are therefore moved down to
the grid, to 67.824 and 191.808 um, and the north row down to the row
grid, which keeps every channel under 12 um. The figures below use round
values.

Sizes
~~~~~

The slice's area comes from its measured cells and macros at 52%
utilization. The four banks take 4 x 16.72 x 84.0 = 5,618 um2 and the
bitmap 6.08 x 11.2 = 68 um2, 5,686 um2 in all. The routed slice of
release 1.1 held 12,804 um2 of cells, taps and macros (r27). The core is
179.98 um wide (3,333 sites), and 506 rows of 0.27 um hold that area at
52.04%. The outline is 180 x 136.69 = 24,604 um2, where the 0.07 um over
the last row keeps the vias of its supply rail inside the core. With the
spare modules the routed slice fills 52.36% of the core (r32). The height
in ``flow/slice/settings.tcl`` is the one number that the top's outline
follows, so a change of the slice's area moves the whole top by script.
Utilization is measured on the routed slice as cells, taps and macros over
the core.

The width follows the banks. Four banks take 4 x 16.72 = 66.9 um of the
180 um. They stand in two pairs whose pin edges face each other, banks 0
and 1 in the west half and banks 2 and 3 in the east half, and each pair
shares the logic column between them. That leaves 113.1 um for two
columns of about 56.5 um, 28 um per bank. The height is the bank's 84 um
plus a north band of 52.69 um for the descent core, contexts, lock table,
allocator, bitmap and the link pins. The bitmap stands 6 um above the
banks, since a gap of one 3 um halo left the router shorts between its
south-west corner and the pin edge of the bank below.

The die's arithmetic is given with the table above. The top's own logic
synthesized to 20,584 cells and 3,132 um2. As placed, its cells, port
buffers and taps take 3,120 um2, 23.2% of its 52 x 258.9 = 13,464 um2
column (r21), well under the placement density of 60%. The rest is left
for the wide ray and query buses at the west edge, for hold buffers and
for later logic. The floorplan check prints the column's placed
utilization and fails above the placement density.

Slice inside
~~~~~~~~~~~~

The banks stand along the south edge. Every pin of a bank is on the
macro's west edge, and each bank is placed with that edge facing a logic
column. Each bank's read register, child select, saturating update and write-back
data sit in the logic column beside its pins, so only the selected entry,
the group index and the addresses cross the slice. The banks block M1 to
M4 and the slice routes up to M5, so east-west signals use the north band.
The banks' address and clock pins are at the north end of their pin edge,
next to the descent core. The bitmap (6.08 x 11.2 um) stands beside the
allocator in the north band.

Rows and pins
~~~~~~~~~~~~~

The north row is mirrored (MX), so every slice's pin edge faces the
central channel, at its south and north edges in the table above. The
central channel holds the top's link stations, repeaters and the
clock trunk. Every slice therefore sees the same pins at the same distance
from its stations, which lets one set of port budgets hold in all eight
positions (see the chapter Port budgets).

A slice has 121 signal pins: ``clk``, ``rst_n``, 64 request lane bits, 22
response bits, ``scan_en``, and 16 scan inputs and outputs. Its 180 um
edge has 3,750 M5 tracks at 48 nm pitch, about 3,450 of them clear of the
supply straps. The flow keeps a free track on each side of every pin, so
the 121 pins take 363 tracks, about a tenth. The clock pin is at the
edge's centre, x = 90 um, with the request lanes west of it and the
response bits east of it.

The top has 299 signal pins on its west edge, within 252 um around the
clock pin, one every 0.84 um on average, on M4 at 48 nm pitch (5,250
tracks). The pin spans are set as offsets from the clock pin, so they move
with it when the outline grows. The densest group, ``ray_data``, puts 128
pins in 100 um.

Spare modules
~~~~~~~~~~~~~

From release 1.2 both levels keep spare modules in their base layers, so
that a late fix of the logic can be made in the metal and via layers
alone. The change that such a fix will carry is not known, so the modules
are generic, and they are sized and spread by rule. Every module holds the
same 26 cells:

=====  =======================  =====  ========
Kind   Cell                     Count  Inputs
=====  =======================  =====  ========
flop   ``SDFHx1_ASAP7_75t_R``   4      tie-low
nand   ``NAND2x1_ASAP7_75t_R``  4      tie-low
inv    ``INVx1_ASAP7_75t_R``    4      tie-low
aoi    ``AOI22x1_ASAP7_75t_R``  2      tie-low
xor    ``XOR2x1_ASAP7_75t_R``   1      tie-low
xnor   ``XNOR2x1_ASAP7_75t_R``  1      tie-low
buf    ``BUFx2_ASAP7_75t_R``    2      tie-low
nor    ``NOR2x1_ASAP7_75t_R``   4      tie-high
oai    ``OAI22x1_ASAP7_75t_R``  2      tie-high
tielo  ``TIELOx1_ASAP7_75t_R``  1      none
tiehi  ``TIEHIx1_ASAP7_75t_R``  1      none
=====  =======================  =====  ========

The cells are RVT at the x1 drive, as most of the logic of both levels
is, so a spare gate has the delay that synthesis assumed for the gate it
stands in for. The flop is the scan flop that scan insertion puts in, so
that a flop used by a fix can be stitched into a chain in metal. A module
takes 12.96 um of one row, or two rows of about 6.5 um in a link
station's region, and 3.50 um2. Its cells are named
``spare_LEVEL_MODULE_KIND``, with an index for kinds of more than one
cell (``spare_slice_m07_nand2``, ``spare_top_st3f_tielo``).

Every standard cell of a level must lie within 25 um of a module's
centre. The flow cuts each standard-cell area into equal parts, as few as
keep every part's half diagonal within 24 um, and centres a module in each
part, so a part of width ``w`` and height ``h`` takes::

  columns = ceil(w / (24 x sqrt 2))
  rows    = ceil(h / sqrt(48^2 - (w / columns)^2))

The remaining 1 um covers the snap of a module to rows and sites. Tap
cells are stepped over, and a module that meets a macro's halo moves to
the nearest place clear of it.

===================  ===============  =========  =====  ==========
Level and area       Size (um)        Modules    Cells  Area (um2)
===================  ===============  =========  =====  ==========
slice north band     180 x 49.6       6 x 2      312    42.0
slice logic columns  2 x 50.6 x 87.0  2 x 2 x 3  312    42.0
slice in all                          24         624    84.0
top logic column     52 x 285.3       2 x 8      416    56.0
top link stations    16 regions       16         416    56.0
top in all                            32         832    112.0
===================  ===============  =========  =====  ==========

In the slice the banks are left out, since no standard cell stands over
them. In the top the rule holds over the logic column. The link stations
in the central channel get one module each, in the region of each first
station and in the part of each second station over its middle, because
a fix of a link stage must be made alike on all eight links to keep
their equal latency of four cycles (review finding R22). A first station
spans about 65 um and a second about 132 um, so a station's cells can
lie up to about 66 um from its module. The clock and repair buffers in
the other channels are outside the rule. The spare-distance check
measures every cell and every station region on the routed layout.

Inputs go to the module's tie-low and tie-high cells, and outputs stay
open. A spare flop's clock pin is tied low too, so it is outside the clock
tree and the scan chains, and insertion delay, skew and chain lengths
keep their sinks. The gates and ties carry dont_touch, so that repair
keeps them. The flops do not, because a dont_touch flop stops the tree
builder (review finding R21).

The places are reserved by placement blockages before global placement,
so the link stations are placed around their modules. The cells are put
in after scan stitching and the incremental placement that follows it,
and are fixed after the first detailed placement. The stitcher skips
spare names, so no tied flop joins a chain (R23). The flow records every
spare cell's place when it fixes them, and the final stage stops if one
is missing, moved or no longer tied.

Clock tree
----------

The clock enters at the clock pin in the table above, on the row boundary
nearest the middle of the central channel, in line with it. A spine on M6 and M7 runs along the channel to
the centre of the slice array at x = 446 um, and a balanced tree branches
from there to the eight slice clock pins.

The slice clock pins are at x = 158, 350, 542 and 734 um on both sides of
the channel. From the array centre, the tree branches 192 um to x = 254 and
638 um, then 96 um to each pair of pins, then about 6 um across the
channel. Every slice clock pin is therefore about 446 + 192 + 96 + 6 = 740
um of wire from ``clk``.

Every flop and SRAM clock pin of both levels must be reached within 600 ps
of the ``clk`` pin, with at most 100 ps between the earliest and the
latest, at the slow corner with extracted parasitics. The neighbours
share the tree root, so this cap is flat across both levels. It is split
as follows:

=============================  ===========  ===============================
Segment                        Budget       Path
=============================  ===========  ===============================
``clk`` to a slice clock pin   400 ps       about 740 um of spine and tree
slice clock pin to a sink      200 ps       up to 90 + 137 = 227 um inside
total                          600 ps       the flat cap
=============================  ===========  ===============================

The first split gave 350 ps to the top and 230 ps to the slice. The
first routed layouts took 361 to 382 ps to the slice clock pins and 181
ps inside the slice, so the split moved to 400 and 200 ps (review finding
R14). The flat cap and skew limit did not change.

With the latest sink at 600 ps, no sink may be earlier than 500 ps. The
top's own registers must fall among the slices' registers. The link
stations in the channel are clocked from the branch of their slice, at
the depth of its registers. The registers in the top's logic column are
tapped from the spine near the ``clk`` pin, with delay buffers that put
them among the slices' registers. A branch back from the array centre
would carry their clock 446 + 416 + 130 = 992 um, about 450 ps, before
their own tree even starts (see the chapter Design review). Clock buffers
are LVT, with SLVT on the spine where needed. A trial tree at the
floorplan stage checks the split before placement is tuned.

Inside the slice, the tree's buffers and the clock gates are SLVT. The
gates come from synthesis as RVT cells, and the flow gives them the SLVT
flavour before the tree is built: the RVT gate was the slowest stage of
the latest branch, and the swap took the latest sink from 200.5 to about
184 ps behind the slice clock pin (r16).

At the top, the trunk, the two branches, the column runs and the run to
the logic column each keep a lane of their own in the channel, 1.62 um
apart, and each column buffer drives its two slice clock pins directly.
With every run on one lane, the router wove the runs round each other's
buffers and the west way read 30 to 40 ps slower than the east one; the
spine's routed delay also moved by up to 15 ps from one routing to the
next, which a driver at each slice pin left no room for (r16).

A buffered M6 wire at the slow corner, with the platform's wire
resistance and capacitance and a buffer every 100 to 150 um, takes about
0.45 ps a micron with LVT buffers and 0.39 to 0.43 ps with SLVT. The 740
um to a slice clock pin therefore take about 335 ps with LVT, 350 ps with
the 5% derate, and 290 to 320 ps with SLVT.

Power grid
----------

The slice grid has M1 and M2 rails and M5 straps, which are the slice's
supply pins and cross the banks' M4 supply stripes. The top's grid has M6
and M7 straps that join the slices' M5 straps, and an M8 and M9 mesh. The
top is fed from the SoC's bump array, one bump per rail every 50 um (about
17 x 6 = 102 bumps per rail over the die), with feed points along the M9
straps under each 16 um bump pad.

The static drop is at most 2.5% per rail, 15.8 mV of 0.63 V. The levels'
drops add, so the budget is split:

=========  =======  =========  ================================
Level      Share    Drop       Measured
=========  =======  =========  ================================
top        1.75%    11.0 mV    from the bumps to the slice pins
slice      0.75%    4.7 mV     from the slice pins to its cells
=========  =======  =========  ================================

The memories take about 32 x 2.0 + 8 x 0.4 = 67.2 mW, 8.4 mW (13.3 mA) in
each slice, plus the logic.

Scan
----

Every flop is a scan flop, and the unit has 16 scan chains. Each slice has
16 chains of equal length. Top chain ``i`` runs from ``scan_in[i]``
through chain ``i`` of ``u_slice_0`` to ``u_slice_7`` in floorplan order,
then through the top's own segment ``i``, to ``scan_out[i]``. The slice
order keeps every hop between neighbours, and the last slice, ``u_slice_7``,
stands next to the top's logic, so the chains end at the west edge.

The scan ports stand in the RTL of both levels. In the slice RTL
``scan_out`` is tied low, and the flow swaps the flops for scan flops and
stitches the chains. In the top RTL, slice 0 takes its ``scan_in`` from the
ports, slice ``k`` from slice ``k - 1``, and ``scan_out`` comes from slice
7. The flow inserts the top's segment between slice 7 and ``scan_out``, so
that every slice pin keeps the connection that the RTL gives it, and the
equivalence check compares the slices' scan inputs too. Clock gates are
instantiated only through ``omu_clock_gate``, whose test enable is
``scan_en``, so every register shifts. The scan shift simulation flushes
every chain.

Verification
------------

A Python reference model gives the voxel sequence of every ray bit
exactly, the per-voxel bounds frame by frame, and the groups each slice
needs. The self-checking top-level testbench runs the cases below against
it.

================  ==============================================================
Run               Checks
================  ==============================================================
workload          sustained frames, throughput figures, per-slice and per-bank
                  use, no drop
config            configuration changes between rays of a frame, frames back to
                  back, checked frame by frame
origin            an origin change mid-stream clears the map
mapfull           map-full flag, drop counts, free groups after a clear
queries           back-to-back queries to one slice under update traffic
splitprune        splits and prunes in one cube, prunes against waiting
                  contexts
edges             rays clipped at each map face or lying outside, zero length,
                  axis-aligned and on cell boundaries, with ties
backpressure      stalls on every port, with long stretches of
                  ``qry_rsp_ready`` low while queries go on
reset             reset mid-traffic and a transfer in the first cycle after it
slices            the same traffic in every slice, each burst timed to idle, and
                  the cycles compared between slices
prunerace         a miss whose descent reads the parent word while a prune holds
                  it, 0 to 16 cycles after the prune, in each bank
markerqueue       a frame end, a configuration and an origin change, each right
                  behind a burst that backs slice 2's updates up in the top
samevoxel         two updates of one voxel on consecutive cycles beside updates
                  of its siblings in the same 2-cube
gatherprune       seven voxels of a 2-cube equal, then close updates of two
                  voxels that leave the group uneven or make it prune
gathersplit       two to four updates of one 2-cube while the leaf above it is
                  split, down from a fresh subtree or a pruned 4-cube
resetgather       a reset 1 to 32 cycles after a burst into one 2-cube, and a
                  hit of that 2-cube in the first cycle after it
clampboth         voxels of one 2-cube updated in one frame across both clamp
                  limits, with every value exact
bankquery         a query of a bank one cycle after a leaf write on it, beside
                  a split's read of the same bank, in each bank
everyslice        the same flood and prunes in every slice, the floods timed to
                  idle and compared between slices
converge          bursts that end on a few voxels of a 12-cube, so that both
                  lanes merge into the window as its entries free, timed to
                  idle in every slice and compared between slices
zsteps            short rays that step in z with every sign and at every tie
                  of z with x and y, with x-y plane, axis and one-voxel rays,
                  steered through each traverser in turn
narrowing         several updates of one kind in one frame on a voxel that lies
                  outside the clamp limits, after a configuration narrows them
                  or for an unknown voxel under a clamp minimum above 0
inverted          a clamp minimum above the clamp maximum, where every update
                  gives the clamp maximum
endcell           rays that end on a cell boundary of an axis that steps down,
                  where that axis's crossing ties with another axis's last one
fourslices        four traversers that walk at once in four different slices,
                  then voxel 0 of every slice read unknown
pairhigh          the window reuse of pairreuse high in the window of slice 1,
                  entries 7 and 19
partnercount      a gathered partner entry that holds exactly 16 merged misses,
                  behind a frame that keeps the contexts busy
pairorigin        a stream that fills the window from the bottom, with one voxel
                  in the 2-cube that an idle request lane names
pairreuse         a window entry that the younger lane takes while an older
                  entry still notes the entry's last voxel as its partner
================  ==============================================================

The runs from markerqueue to pairhigh are the parts of one case,
corners, which runs them one after another, each from a reset, because the
sign-off bench takes at most twelve runs. Partnercount, pairorigin and
pairreuse are the parts of the case partners, the twelfth run of the
slice's run list alone. The run lists of both levels hold the workload
run to the sustained rate of the chapter Interface, section Sustained
update rate.

A separate link bench measures each slice's request and response latency.
Two Murphi models check the link messages and the slice pipeline cycle by
cycle, as described in the chapter on model checking.
