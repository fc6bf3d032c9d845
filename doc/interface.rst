Interface
=========

Aquamarine-OMU has one clock, ``clk``, and one synchronous reset, ``rst_n``
(active low). Every port below is sampled or driven on the rising edge of
``clk``. A transfer on a valid/ready port happens in a cycle where both
valid and ready are high. Every output is driven by a register, and
``ray_ready`` and ``qry_req_ready`` depend on no input of the same cycle.
Input bits that the tables below mark unused are ignored, so any value
may be sent in them.

Top-level ports (``omu_top``)
-----------------------------

All ports are on the west edge.

================  ====  =========  ==================================================
Port              Bits  Direction  Function
================  ====  =========  ==================================================
clk               1     in         Clock, 850 MHz in ``func``, 100 MHz in ``shift``
rst_n             1     in         Synchronous reset, active low
ray_valid         1     in         Ray packet valid
ray_ready         1     out        Ray packet accepted when high with ``ray_valid``
ray_data          128   in         Ray, configuration or frame-end packet
qry_req_valid     1     in         Query request valid
qry_req_ready     1     out        Query request accepted when high with valid
qry_req_data      64    in         Query request
qry_rsp_valid     1     out        Query response valid
qry_rsp_ready     1     in         Planner accepts the response
qry_rsp_data      64    out        Query response
stat_idle         1     out        Ray path and every slice empty
stat_map_full     1     out        Sticky: some slice dropped an update
scan_en           1     in         Scan shift enable (0 in ``func``)
scan_in           16    in         Scan chain inputs
scan_out          16    out        Scan chain outputs
================  ====  =========  ==================================================

Coordinates
-----------

World positions are signed 20-bit fixed point numbers with 8 fraction bits
(units of 1/256 voxel, range about +-2048 voxels). The map origin is the
world voxel of map voxel (0, 0, 0), a signed 12-bit integer per axis. A
world position ``w`` becomes the map position ``p = w - 256 * origin``
(21-bit signed), and lies in map cell ``floor(p / 256)`` on each axis. The
map holds cells 0 to 127 on each axis. Queries use map cells directly.

Ray packets
-----------

``ray_data[127:126]`` gives the packet kind.

=====  ===========  ================================================================
Kind   Packet       Fields
=====  ===========  ================================================================
0      ray          [125] max range, [124:120] unused, [119:100] origin x,
                    [99:80] origin y, [79:60] origin z, [59:40] end x,
                    [39:20] end y, [19:0] end z (world positions)
1      config       [125:112] hit increment, [111:98] miss increment,
                    [97:84] clamp maximum, [83:70] clamp minimum (signed 14-bit
                    log-odds in 1/256), [69:58] origin x, [57:46] origin y,
                    [45:34] origin z (signed 12-bit voxels), [33:0] unused
2      frame end    no fields, [125:0] unused
3      reserved     accepted and discarded
=====  ===========  ================================================================

A configuration packet sets the whole configuration state. After reset
it holds these values:

===============  ==============================  =================
Setting          Format                          After reset
===============  ==============================  =================
hit increment    signed 14-bit log-odds (1/256)  +218 (0.85)
miss increment   signed 14-bit log-odds (1/256)  -102 (-0.40)
clamp maximum    signed 14-bit log-odds (1/256)  +896 (3.5)
clamp minimum    signed 14-bit log-odds (1/256)  -512 (-2.0)
origin x, y, z   signed 12-bit voxels            (0, 0, 0)
===============  ==============================  =================

Voxel traversal
---------------

Each ray is traversed exactly as follows, and the reference model
implements the same integer arithmetic. Let ``o`` and ``e`` be the origin
and end in map positions and ``d = e - o``. A ray with ``|d_a| >= 65536``
(256 voxels) on any axis is discarded with no update. On each axis ``a``:

* ``step_a`` is +1 if ``d_a > 0``, -1 if ``d_a < 0``, and 0 otherwise.
* ``dist_a`` is ``256 - (o_a mod 256)`` for a positive step and
  ``o_a mod 256`` for a negative step (mod gives 0 to 255).
* ``M_a`` is the product of ``|d_b|`` over the other two axes ``b`` with
  ``d_b != 0`` (1 if there is none).
* ``T_a = dist_a * M_a`` and ``D_a = 256 * M_a``.
* ``K_a = |floor(e_a / 256) - floor(o_a / 256)|`` is the number of steps
  that the axis takes.

The walk starts at cell ``c = floor(o / 256)`` and makes
``N = K_x + K_y + K_z`` steps. Each step takes, among the axes that still
have steps left, the one with the smallest ``T_a``, with ties going to x,
then y, then z. It moves ``c_a`` by ``step_a`` and adds ``D_a`` to ``T_a``.
The cells visited are the start cell and the cell after each step,
``N + 1`` cells in all. The last one, the end cell, is always
``floor(e / 256)``.

Every visited cell inside the map gets one miss, except the end cell,
which gets one hit, or nothing when the max range bit is set. Cells
outside the map get nothing. The order of the updates of one ray is free.
The ray setup drops a ray whose bounding box misses the map, and a
traverser stops a ray once it has left the map.

Updates and frames
------------------

A voxel starts unknown (observed 0, log-odds 0). Each update sets the
observed flag and applies ``v = min(max(v + inc, clamp_min), clamp_max)``,
where ``inc`` is the hit or the miss increment in force when the ray was
accepted. Updates of one frame to one voxel can be applied in any order
and coalesced into hit and miss counts, but never across a marker
(configuration or frame end). The value after a frame therefore lies
between the result of applying the frame's hits first and the result of
applying its misses first, starting from the value after the previous
frame. Where no clamp limit is reached within the frame, it is exact.

Update queues
-------------

The crossbar holds a queue of updates for each slice between its lane
select and its output register.

=====================  ========  ==============================================
Parameter              Range     Function
=====================  ========  ==============================================
SLICE_QUEUE_DEPTH      8 to 32   Updates held in each slice's queue (package
                                 parameter)
=====================  ========  ==============================================

Up to two updates a cycle enter a slice's queue while it has room, and up
to two a cycle leave it into that slice's lanes of the output register
while the slice has credits. A traverser whose next update meets a full
queue stalls, and the other slices' updates go on. The order of a frame's
updates is free (see Updates and frames), so a queue adds latency only.

A marker leaves the ray path only when the traversers are idle and every
slice's queue is empty. It then goes down every request link in one cycle
and takes a credit in every slice, and no update enters a queue until it
has been sent. Every update therefore reaches its slice under the marker
that was in force when its ray was accepted. The drain before a map clear
and ``stat_idle`` also wait for every queue to be empty.

Queries bypass the queues. An admitted query goes straight into lane 0 of
its slice in the output register, and at most one queued update goes in
lane 1 in that cycle, so the query latency stays fixed. A query that
meets a waiting marker can wait until the marker has been sent.

Map entries and groups
----------------------

The map is split into 64 subvolumes of 32 cubed voxels. The subvolume
index on each axis is ``s_a = cell_a[6:5]``, and its Morton index is
``{s_z[1], s_y[1], s_x[1], s_z[0], s_y[0], s_x[0]}``. Slice ``k`` owns the
subvolumes whose Morton index has low bits ``k``, so
``k = {z[5], y[5], x[5]}`` and the subtree inside the slice is
``{z[6], y[6], x[6]}``.

A 16-bit entry is a leaf or a child pointer:

=========  ===============================================================
Entry      Bits
=========  ===============================================================
leaf       [15] 0, [14] observed, [13:0] signed log-odds
pointer    [15] 1, [14:10] zero, [9:0] group index (bank in [9:8], word
           address in [7:0])
=========  ===============================================================

A group is eight entries in one 128-bit word, entry ``i`` in bits
``16i+15:16i``. The child index at tree level ``l`` (0 for the root group,
4 for the groups of single voxels) is ``{z[4-l], y[4-l], x[4-l]}`` of the
local voxel. The root group of each subtree is held in flops; groups of
levels 1 to 4 are bank words. All 1,024 bank words of a slice can be
allocated.

Queries
-------

================  =========================================================
qry_req_data      Field
================  =========================================================
[63]              unused
[62]              status query
[61:48]           tag, returned in the response
[47:21]           unused
[20:14]           map cell z
[13:7]            map cell y
[6:0]             map cell x
================  =========================================================

=================  ========================================================
qry_rsp_data       Field
=================  ========================================================
[63]               zero
[62]               status query, as in the request
[61:48]            tag
[47:32]            voxel query: the leaf entry that covers the voxel
[20:0]             voxel query: the request's map cell
[47:0]             status query: six bits per slice ``k`` at [6k+5:6k],
                   the slice's map-full flag over its drop count
                   (saturating at 31)
=================  ========================================================

Other bits of the response are zero.

A query is admitted to its slice, or to every slice for a status query,
when the last query of the same cycle parity to that slice was admitted at
least 16 cycles before, a response entry is free and no marker waits to be
sent. A query admitted in the cycle after its acceptance has its response
on ``qry_rsp_valid`` 22 cycles after the acceptance, unless an earlier
response is still waiting to be taken. Responses return in the order of
their requests. ``qry_rsp_valid`` and ``qry_rsp_data`` stay unchanged until
the response is taken (``qry_rsp_valid`` and ``qry_rsp_ready`` both high).

The unit has 16 response entries, and a query holds one from its admission
until its response is taken. With ``qry_rsp_ready`` held low, the port
therefore takes at most 18 queries (16 admitted and two held at the port)
and then keeps ``qry_req_ready`` low.

The ray and query ports are not ordered against each other. A query reads
the voxel's entry at a fixed latency and is never held back by updates, so
the value it returns may or may not include any update accepted before
its response. Its order against a pending map clear is free too, so after a
configuration with a new origin a query can return the old map until the
clear is applied. Wait for ``stat_idle`` after an origin change before you
query.

Status and idle
---------------

``stat_idle`` is high when the ray path and every update queue are empty,
no request is in any link and every slice is idle (no window entry, no
active context). Once every frame-end marker sent has retired,
``stat_idle`` can rise. It is low from the second cycle after any packet
is accepted, so in the first cycle after the acceptance it still shows the
state before the packet.
``stat_map_full`` is set when any slice drops an update and is cleared
only by reset or a map clear.

=====================  =========================  ==============================
Status value           Where it is seen           Cleared by
=====================  =========================  ==============================
idle                   ``stat_idle``              not sticky
map full (any slice)   ``stat_map_full``          reset or map clear
slice ``k`` map full   status response [6k+5]     reset or map clear
slice ``k`` drops      status response            reset or map clear
                       [6k+4:6k], one for each
                       dropped window entry (two
                       for a gather), saturating
                       at 31
=====================  =========================  ==============================

Reset
-----

``ray_ready``, ``qry_req_ready`` and ``qry_rsp_valid`` are registers, and
they fall at the first clock edge that samples ``rst_n`` low. They can
therefore still be high in the first cycle in which ``rst_n`` is low, and
a packet or query offered in that cycle is dropped with everything else in
flight. They stay
low until every slice has written its free bitmap after reset. Reset
clears the map to unknown, restores the default configuration, drops every
packet, update and query in flight, empties the update queues and clears
the status. The reset reaches all eight slices through the same number of
stages as the request link, so every slice leaves reset on the same cycle.
A slice registers its ``rst_n`` and then ``rsp_ready``, so ``rsp_ready``
falls two cycles after the slice's ``rst_n``.

A configuration whose origin differs from the one in force drains the
unit, update queues included, then clears the map as a reset does, keeping
the new configuration.

Request link (``req_``, top to slice)
-------------------------------------

=============  ====  ==================================================
Port           Bits  Function
=============  ====  ==================================================
rst_n          1     Staged reset
req_lane0      32    Older lane: ``{kind[1:0], payload[29:0]}``
req_lane1      32    Younger lane
=============  ====  ==================================================

========  =======  ==========================================================
Kind      Lane     Payload
========  =======  ==========================================================
0         none     zero
1         update   [23:21] miss count, [20:18] hit count (sum 1 to 4),
                   [17:15] subtree, [14:10] z, [9:5] y, [4:0] x (local)
2         query    [18] status, [17:0] local voxel as for an update
3         marker   lane 0 only: [29:28] marker kind (0 frame end,
                   1 configuration, 2 configuration and map clear),
                   [27:14] hit increment, [13:0] miss increment; lane 1
                   carries kind 0 and in payload [27:14] the clamp maximum
                   and [13:0] the clamp minimum
========  =======  ==========================================================

Every update and marker takes one credit of the slice's coalescing window
(24 entries), and queries take none. A marker goes to every slice in the
same cycle and only in a cycle with no update, once every update granted
before it has left the crossbar's update queues. A frame-end marker
carries the configuration in force in its increment and limit fields, and
the slice ignores them. The top sends a query only in lane 0, beside at
most one update in lane 1, and two queries of one cycle parity reach a
slice at least 16 cycles apart, by the top's admission rule (see Queries).
From the crossbar output register to the slice's input queue takes exactly
4 cycles for every slice.

Response link (``rsp_``, slice to top)
--------------------------------------

=============  ====  ==================================================
Port           Bits  Function
=============  ====  ==================================================
rsp_valid      1     Query response
rsp_data       16    Entry, or ``{map_full, drops[4:0]}`` in [5:0] for status
rsp_credit     2     Window entries freed this cycle (0 to 2)
rsp_ready      1     Slice out of reset with its bitmap written
rsp_idle       1     No window entry and no active context
rsp_map_full   1     Sticky map-full flag
=============  ====  ==================================================

A query lane at the slice's pins in cycle ``t`` is held by the slice's
input register in cycle ``t + 1`` and answered on ``rsp_valid`` in cycle
``t + 13``. From the slice output register to the response merge takes
exactly 4 cycles.

``rsp_idle`` is low from the second cycle after an update or marker lane
is at the slice's pins. ``rsp_ready`` is also low for 32 cycles while a
map clear rewrites the bitmap, and the slice still takes lanes
within its credits meanwhile.

Updates inside a slice
----------------------

A slice merges the updates of one voxel in its window into hit and miss
counts, and it can gather two updates of one leaf group (the eight voxels
of one level-4 group) into one descent and one leaf write. Neither changes
what you see at the ports. Every update and marker still takes one credit,
every freed window entry returns one, ``rsp_credit`` carries at most two a
cycle and the rest follow in later cycles, and the map after a frame lies
within the bounds given in Updates and frames.

One clamp of merged counts equals applying the updates one by one only
while the old value lies within the clamp limits in force. A slice counts
0, the value of an unknown voxel, and every value within the limits of
each configuration since the last reset or map clear, the default limits
included after a reset, as values that the map can hold, whether or not
any update was applied under those limits; a configuration whose clamp
minimum lies above its clamp maximum adds its clamp maximum alone. From a
configuration whose limits leave out any of these values on, each slice
hands its window's updates to the descent one at a time, the hits of an
entry before its misses, and gathers none, so each update is clamped on
its own and the slice's update rate falls. A first configuration after a
reset that keeps the origin and leaves out part of the default limits
therefore starts this, though nothing has been written. Merged counts are
applied with one clamp again from a configuration whose limits hold every
value that the map can hold. A configuration with a new origin clears the
map, so it keeps them merged when its limits hold 0. A configuration whose
clamp minimum lies above its clamp maximum keeps them merged, since every
update then gives the clamp maximum.

Merging and gathering change only the cycles that a slice takes, and those
cycles depend only on the slice's own traffic and state. The eight slices
are one design behind request and response links of equal latency, and a
marker reaches all of them in one cycle. Traffic moved by whole subvolumes
from one slice into another (32 cells on each axis where the slice
indices differ) therefore takes exactly as many cycles in either slice,
when these hold:

* The unit is idle when the traffic starts.
* Both slices have taken the same traffic, moved the same way, since the
  last reset. A map clear sent to both slices is part of that traffic.
* The first packet is offered on the same phase of four cycles after the
  reset release, which puts the crossbar's arbitration in the same state.

``stat_idle`` then stays low for the same number of cycles in both, from
the cycle the first packet is accepted, with no margin. A merge that is
missed, or taken where it should not be, changes that count in one slice
alone, so the bench's timed bursts hold every slice to the count of the
first.

A gather keeps these rules:

* It is formed in its dispatch cycle only from entries that a single
  dispatch could take in that cycle, which are entries of the frame being
  applied, not yet dispatched and not the merge target of an arriving
  lane.
* Its entries lie in one leaf group and hold different voxels, so it holds
  at most one entry a voxel.
* Its entries are claimed at one edge, and each returns one credit when it
  is freed.
* The leaf write forms the whole new word from every gathered child. The
  group is pruned only when all eight new entries are equal leaves, and
  the prune writes their common value.
* A split writes every gathered child into its new level-4 group, which is
  then checked for a prune like any leaf write.

The order of the updates to one voxel is unchanged. Two entries of one
voxel are never gathered, so they still pass the group lock one after the
other, within their frame and never across a marker. The hold-back is
unchanged too, because both children of a gather follow one path. A
gather whose path meets a split or prune in flight waits for it as a
single update does.

Sustained update rate
---------------------

With its 8 descent contexts the unit must absorb at least 2,000 voxel
updates per kcycle on the testbench's workload of depth frames, as the
section Throughput of the Aquamarine-OMU specification derives from
``1000 + 125 x min(C, 16)``. The workload run counts the reference model's
updates in its window and divides by the window's cycles. The run lists
of both levels hold that run to the figure itself (``+updates_floor=2000``),
with no margin added, because 2,000 is the target and not a measured count.
Release 1.3 measures 2,230 per kcycle (run r32), 11.5% above the floor, so
a change in the top or in a slice that costs more than about a tenth of
the rate fails the run. The figure depends on when the frames start: one
more packet ahead of the same frames gives 2,174 to 2,201 per kcycle, so
the margin can be as small as 8.7% (run r36). The rate is stated for this
workload only, under the default limits, so no other run carries an
absolute cycle bound.

While the slices hand updates over one at a time (section Updates inside a
slice), the rate falls. The same frames behind a configuration with a
clamp maximum of +700 give 1,614 updates per kcycle, 72% of the listed
run, and behind configurations that keep the updates merged (clamp
maximum +896 or +1,000) 2,174 and 2,176 (run r36). ``make handover-rate``
runs these cases. No run holds them to a bound.
