Slice at 52% and a top that follows its outline
===============================================

Release 1.0 held the routed slice at 52.89% of its 180 x 121.3 um core,
inside the utilization check's one point but not at its middle. This run
sets the slice's height for 52% and makes the top's outline follow the
slice's by script, so that later changes of the slice's area move the
whole top with one number. Both levels were built from synthesis in a
build folder of their own, on the RTL of the freeze (4d26ebb), with four
threads.

A top that follows the slice
----------------------------

The top's settings held the slice's size only through hand-set numbers:
the die of 828 x 262.29 um, the core margins, the slice columns and rows,
the top logic's region and the pin spans on the west edge. They now read
the slice's width and height from the slice's settings and derive every
one of these from them, with the 12 um channel width, the 52 um top logic
and the 4 um edge margins:

=====================  ================================================  =====================
Value                  Rule                                              At 180 x 121.3 um
=====================  ================================================  =====================
first column           4 + 52 + 12, down to the 0.432 um grid            67.824 (planned 68)
column pitch           180 + 12, down to the 0.432 um grid               191.808 (planned 192)
south row              4 um up to whole rows                             4.05
north row              4.05 + slice height + 12, down to the row grid    137.16
core top               first row boundary over the north slice row       258.66 (943 rows)
die width              4 + 52 + 4 x (180 + 12) + 4                       828.0
die height             core top + 3.63 um                                262.29
top logic              x = 4 to 56 um, from the south row to core top    4.0 4.05 56.0 258.66
clock pin              row boundary nearest the channel's middle         131.22
pin spans              offsets from the clock pin                        8 to 260 um
=====================  ================================================  =====================

Every derived value equals the number it replaces. The 3.63 um over the
core is the north margin that the die had, and it is the one constant of
the height without a rule of its own. At the 180 x 121.3 um slice, the
top's floorplan and grid stages wrote DEFs identical byte for byte to
those of r17. The floorplan stage now stops when the slice's abstract has
another size than its settings give:

::

   Error: floorplan.tcl, 73 the slice's abstract is 180.0 x 121.3 um, its settings give 180.0 x 123.46 um

The link stations, the clock tree's spine and the grid's M8 straps
already found their places from the placed slices and the core, but for
the stations' west end of the central channel, which now takes the
channel width from the settings. The floorplan and level checks now read the settings as Tcl
evaluates them. The bump feed points of the top's sign-off, which move
with the die's height, are written from the routed top by ``make
bump-sources``, and the top's sign-off first checks them. On the new
layout that check failed on the feed points of release 1.0, as it must:

::

   bump sources: VDD has 17 straps and 459 feed points
   bump sources: FAIL, the feed points in signoff/omu_top.toml differ from those of build/omu_top/final.def

Slice height
------------

The routed slice of release 1.0 held 11,541 um2 of cells, taps and SRAMs.
At 52% that needs a core of 22,194 um2, 123.31 um high on the core's
179.98 um width, which is 457 rows. With the 0.07 um over the last rail
that r13 keeps, the slice is 180 x 123.46 um. The height grows rather
than the width, so the banks stay on the south edge, the pins on the
north edge and the top's columns where they were. The banks stay on the
2.16 um macro grid, since they stand at the core's south edge.

The first build at 457 rows measured 52.19%, inside 52.0 +- 0.2 but near
its edge, since the slice's cells came out 48 um2 larger than in release
1.0. One more build at 459 rows, sized from that larger area, measured
51.75%, because the cells came back to release 1.0's area:

==================================  ============  ============  ============
Figure                              r17           457 rows      459 rows
==================================  ============  ============  ============
slice outline, um                   180 x 121.3   180 x 123.46  180 x 124.0
core, um2                           21,819.2      22,208.0      22,305.2
cells, um2                          5,775.8       5,823.6       5,775.7
taps, um2                           79.0          80.3          80.6
utilization                         52.89%        52.19%        51.75%
placed area, um2                    11,327        11,359        11,325
setup slack after the ECO, slow     +33.0 ps      +56.8 ps      +47.2 ps
hold slack after the ECO, fast      +13.4 ps      +13.7 ps      +13.0 ps
global routing overflow             none          none          none
router violations, antennas         0, 0          0, 0          0, 0
==================================  ============  ============  ============

The flow is repeatable: a second build at 457 rows gave the same 52.19%
and the same slacks. The cells move by about 48 um2, 0.2 points, from one
outline to the next, as much as the band of 0.2 points itself. The flow
keeps 457 rows, the outline inside the band with the smallest area.

Top
---

On the slice's routed views, the top follows at 828 x 266.61 um. The
slices stand at x = 67.824, 259.632, 451.44 and 643.248 um and y = 4.05
and 139.32 um, and the clock pin moved from 131.22 to 133.38 um.

::

   ok    die 828.000 x 266.610 um, settings 828.000 x 266.610
   ok    slice abstract 180.000 x 123.460 um, slice settings 180.000 x 123.460
   ok    top logic to the first column 11.824 um wide, at most 12
   ok    south row at x 247.8 11.808 um wide, at most 12
   ok    central channel 11.810 um wide, at most 12
   ok    top logic holds 20085 cells of 3120 um2 in 13464 um2: 23.2%, at most the placement density of 60%
   floorplan check: 0 misses

=====================================  ======================  ======================
Figure                                 r17                     r21
=====================================  ======================  ======================
die, um                                828 x 262.29            828 x 266.61
die area, um2                          217,176                 220,753
slice area, um2                        21,834                  22,223
widest channel                         11.824 um               11.824 um
top logic, placed utilization          23.5%                   23.2%
setup slack at placement               +72.4 ps                +85.2 ps
hold slack at placement                +21.0 ps                +21.3 ps
global routing overflow                none                    none
setup slack after the ECO, slow        +125.8 ps               +101.6 ps
hold slack after the ECO, fast         +23.0 ps                +26.5 ps
router violations, antennas            0, 0                    0, 0
=====================================  ======================  ======================

The project checks that read the routed views ran on this layout:

=======================================  ====================  ====================
Check                                    r17                   r21
=======================================  ====================  ====================
flat setup, worst                        +33.0 ps              +56.8 ps
flat hold, worst                         +13.4 ps              +13.7 ps
flat insertion, latest sink              556.4 ps              561.1 ps
flat skew                                53.6 ps               53.8 ps
clk to a slice clock pin                 346.6 to 372.4 ps     354.0 to 381.7 ps
slice pin to the latest sink             183.3 to 184.0 ps     178.7 to 179.4 ps
slice utilization                        52.89%                52.19%
widest channel                           11.82 um              11.82 um
SLVT share, slice, top, all              3.98, 2.59, 3.85%     2.16, 3.27, 2.26%
=======================================  ====================  ====================

The slice clock pins keep 18.3 ps under the plan's 400 ps, against 27.6
ps in release 1.0. The spine's delay moved by up to 15 ps between
routings of one design (r16), so this margin is thin, and the next whole
run must read it again.

Die-area goals
--------------

Both outlines are over the specification's die-area goals, which were
set for release 1.0's outline: the slice's 22,223 um2 against 21,900 um2,
and the die's 220,753 um2 against 217,500 um2. Both goals stand in
``signoff/pending`` with these figures. The limits are not changed.

Not run here: sign-off of either level, the static drop with the new feed
points, the link latency bench (the RTL and the stations' stages did not
change), and the flat checks' failing inputs.
