Port budgets
============

The top's ports face the depth front-end and the planner bridge, and the
slice's ports face the top's link stations. Each level is signed off alone
against the budgets below, and flat timing across both levels confirms
them.

Every budget counts from the mean clock arrival at the registers, not from
the ``clk`` pin. The SDC of each level sets its port delays with
``at_mean_arrival clk`` (from ``/opt/signoff/sdc.tcl``), which is what
sign-off checks. This also settles which clock reference a port delay
uses, where the two readings would differ by about 480 ps at the query
port (second review, case 2). The SDC of each mode in the hand-off views is
written after the clock tree, so each port delay there names the register
at the mean arrival as its ``-reference_pin`` and needs no helper.

Top
---

=========================================  ===========  ============  =======
Ports                                      Input delay  Output delay  Mode
=========================================  ===========  ============  =======
``qry_req_*``, ``qry_rsp_*``               590 ps       640 ps        func
``ray_*``, ``stat_*``, ``rst_n``, others   470 ps       470 ps        func
every port                                 2.0 ns       2.0 ns        shift
=========================================  ===========  ============  =======

The minimum delays are 0. Each port is driven by a ``BUFx4_ASAP7_75t_L``
and loaded with 5 fF, as the specification's limits state.

What is left inside the top in func mode, after the 35 ps uncertainty:

===============  ===============================  ==========
Path             Arithmetic                       Left
===============  ===============================  ==========
ray input        1176 - 470 - 35                  671 ps
query input      1176 - 590 - 35                  551 ps
query output     1176 - 640 - 35                  501 ps
other output     1176 - 470 - 35                  671 ps
shift            10000 - 2000 - 35                7965 ps
===============  ===============================  ==========

Each of these is the delay from a register at the west edge, or to one,
with the clock latency counted only as its difference from the mean. Had
the budgets counted from the ``clk`` pin, the query output would have
lost the whole insertion delay of up to 480 ps before its earliest
register, leaving 21 ps. The neighbours share the tree root, so their own
registers are clocked near the same mean, and the mean reference is the
true one.

``qry_req_ready`` and ``ray_ready`` are driven from registers and depend
on no input of the same cycle, so no path runs from a port to a port.

Slice
-----

The slice's ports are not locked by the specification. The project sets
one budget for every slice port, and it must hold in all eight positions.

==========================================  =========  =========  =======
Ports                                       Max        Min        Mode
==========================================  =========  =========  =======
inputs (``req_*``, ``rst_n``, ``scan_*``)   0.30 ns    0.0 ns     func
outputs (``rsp_*``, ``scan_out``)           0.30 ns    0.0 ns     func
every input and output                      2.0 ns     0.0 ns     shift
==========================================  =========  =========  =======

Derivation
~~~~~~~~~~

Each slice input comes from a station flop in the channel beside its pin,
and each output goes to one. The station's side of the path is short, so
the budget is set by the clock difference between the station and the
slice's registers.

For an input, the station uses about 60 ps of clock-to-output and up to
about 20 ps of wire and pin load (at most about 20 um). The station's
clock can arrive up to the 100 ps skew limit later than the slice's
registers, and 5% OCV on about 580 ps of clock path adds about 30 ps.
That is 60 + 20 + 100 + 30 = 210 ps. The budget of 300 ps keeps 90 ps in
hand, and still leaves the slice 1176 - 300 - 35 = 841 ps from its pin to
its input register, which is only a wire and a buffer.

For an output, the station needs its setup of about 30 ps, the same wire
of about 20 ps, the 100 ps skew in the other direction and the 30 ps of
OCV, which is 180 ps. The budget of 300 ps leaves the slice 841 ps from
its output register's clock to its pin, where about 60 ps of
clock-to-output and a buffer are needed.

The 35 ps of setup uncertainty is applied by each level's SDC, so it is
not counted again in the budget.

The routed top puts the stations much closer than the 20 um assumed above:

.. include:: generated/budgets_stations.inc

The flat timing of both levels, which the chapter Integration gives for
each slice position, meets setup on every path through the slice's link
pins in both modes and at both corners, so the budgets hold as derived.

The minimum delays of 0.0 assume that a station flop's data, launched on
a clock edge, does not change before the mean arrival at the slice's
registers, and the reverse for outputs. This holds while the station flops
are clocked on the same branch and at the same depth as their slice's
registers. Hold across each cut is then checked in flat timing at the fast
corner, and any hold buffers are placed on the top's side of the cut, in
the channel.

The scan ports are not stationed. A slice's ``scan_in`` comes straight
from the neighbouring slice's last scan flop, one column pitch (192 um)
away in a row. Where a scan hop is timed in func mode, it fits the same
0.30 ns, with 60 ps of clock-to-output, an estimated 75 ps over 192 um of
buffered wire, and the skew and OCV above, about 265 ps in all. Shift mode
uses 2.0 ns on every slice port, as at the top, which leaves a scan hop
most of the 10 ns cycle. ``scan_en`` is held low by case analysis in func
mode. In shift mode it is left free and timed from its 2.0 ns budget into
every scan enable, clock gate test enable and SRAM chip enable, at each
level and flat.

One budget in every position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one budget holds in all eight positions for three reasons:

* All eight slices are one hardened layout, so every pin is at the same
  place on the slice.
* Every slice's last request station and first response station stand in
  the central channel beside its pins, at the same distance (at most about
  20 um), and the long hops are timed inside the top.
* The north row is mirrored (MX), which flips only the y direction. Its
  pin edge faces the same channel from the other side, with the same pin
  order along x and the same distance to its stations.

The clock tree reaches every slice clock pin through the same depth of
tree. The arrivals at the eight slice clock pins differ by a few tens of
picoseconds (the chapter Integration gives each one), so the clock
difference between a station and its slice stays within the skew limit
used above in every position.

The station figures are written by ``scripts/station_figures.py`` from the
top's routed DEF. The chapter Bus plan says how to run it.
