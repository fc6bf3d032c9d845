Slice sign-off and the outline at RTL freeze
============================================

The slice was built by ``make views-final-slice`` with the flow of commit
d7ff4a6 (port buffers, scan port buffers, 3 um SRAM halo, timing ECO) and
streamed by that of fc7f8d3, which writes the GDS without timestamps.
The sign-off command ran in full on it with ``--record``, and the bench
was the one committed in 4b724dc. The verdict is ``SIGNOFF PASS
omu_slice``, with 27 checks passed and none open. A run on the same
layout before the GDS was written without timestamps (the third run
below) had passed too.

Runs before it
--------------

The second whole run, on the layout before the scan ports were
buffered, failed one check alone:

::

   FAIL  electrical   fail port_buffers: 13 ports meet logic with no buffer or
                      pad between: scan_out[10], scan_out[11], ...

The scan chains are stitched after the ports are buffered, so each chain
now starts at a buffer on its ``scan_in`` port and ends at one on its
``scan_out`` port. The first run's two misses are in r07.

Figures
-------

=================================  ============  ============
Figure (sign-off)                  Second run    Third run
=================================  ============  ============
setup slack, func, SS              +50.0 ps      +38.8 ps
hold slack, func, FF               +14.0 ps      +11.6 ps
setup slack, shift, SS             +7.57 ns      +7.52 ns
clock latency, SS                  196.1 ps      182.1 ps
clock skew                         14.5 ps       17.7 ps
utilization                        50.7%         50.9%
power, typical corner              18.6 mW       19.0 mW
static IR drop (limit 0.75%)       0.45%         0.39%
DRC and router violations          0, 0          0, 0
mutants caught, all and control    90%, 85%      90%, 90%
line and branch coverage           98.9%, 97.9%  98.9%, 97.9%
=================================  ============  ============

The DRC deck ran on 47 of the die's 234 windows, as the command draws
them, and 14,937 markers fell in the ten rules that stock blocks break
too, which are not judged. The SRAMs have no layout in the kit and were
taken as their LEF pins in DRC and LVS. Their timing views are typical
only, so every path through them is an estimate.

Outline at RTL freeze
---------------------

The RTL is frozen at this run. The routed slice holds 5,582.2 um2 of
standard cells (37,781 placed cells with taps, buffers and fill aside)
and 5,686.0 um2 of SRAMs in a core of 22,305.2 um2, or 50.9% with the
taps. The specification's 52% asks for a core of 21,825 um2. Kept at
180 um wide, that gives a slice of 180 x 121.23 um (449 rows of
0.27 um).

With 12 um channels and the top's margins of 4.05 um below and 3.78 um
above, the two slice rows then need a die height of 4.05 + 121.23 + 12 +
121.23 + 3.78 = 262.29 um, against 268 um now, and the die stays 828 um
wide. The outline in the layout is still 180 x 124 um and 828 x 268 um;
at 50.9% the slice is 1.1 points under the specification's utilization,
which the project's check reports.
