Slice clock with the gather
===========================

With the gather (37fb845) the slice's tree grew later than the plan's
200 ps inside the slice. This record measures it on the routed slice,
finds where the time goes and keeps one change to the tree stage. The
inside figure comes from ``make clock-inside-slice``, which reads the
routed slice and its extracted parasitics at the slow corner and counts
each register and SRAM clock pin midway between its early and late
arrival from the root buffer's input, as the flat clock check counts it.
The tree stage's own report shows the late arrival with placement
wires and is only a guide.

Latest branch before
--------------------

At 37fb845 the routed slice read 200.7 ps inside, with 24.1 ps of skew.
The latest sinks were update port 1's buffer word, behind its clock gate.

================================  ====================  ==========  ======  ========
Stage                             Cell                  Arrival     Fanout  Wire
================================  ====================  ==========  ======  ========
root, at the clk pin              BUFx24, SLVT          22.2 ps     1       50.3 um
first level, the sinks' centre    BUFx12f, SLVT         46.9 ps     2       74.5 um
second level                      BUFx12f, SLVT         73.2 ps     3       72.7 um
third level                       BUFx16f, SLVT         98.8 ps     1       13.1 um
fourth level                      BUFx16f, SLVT         119.4 ps    3       72.5 um
clock gate                        ICGx1, SLVT           142.3 ps    1       0.3 um
root of the gated tree            BUFx24, SLVT          169.3 ps    4       50.6 um
leaf of the gated tree            BUFx12f, SLVT         195.0 ps    15      66.3 um
================================  ====================  ==========  ======  ========

The tree is deep everywhere, not only behind the gates. The latest free
flop stood at 196.6 ps, and every gated branch ended at 188 to 201 ps.
A free branch has seven buffers and a gated branch has the gate and
seven buffers, and at about 25 ps a stage on wires of 50 to 78 um the
slice's taller outline puts both near 200 ps. Each of the window's 24
entries has 58 flops spread over about 35 by 70 um, because the payload
bits of all entries lie together by bit, so each gate needs a root buffer
and three to five leaves behind it. The root buffer at the clk pin drives
one buffer alone, 50 um south at the sinks' centre, which only repeats it.

Trials
------

Each trial ran the tree stage on the same placement. The late arrival is
the tree stage's, with placement wires. Only the kept change was routed.

==============================================  ==============  ======================================
Tree stage                                      Latest (late)   Outcome
==============================================  ==============  ======================================
as committed                                    228.2 ps        reference
clock gates ICGx4                               227.7 ps        the builder added a level (depth 9)
clock gates ICGx4 as leaves of the tree         343.3 ps        660 ps slew at the flops
clusters of 64 within 60 um                     229.3 ps        no change of depth
clusters of 64 within 80 um                     229.5 ps        no change of depth
clusters of 48 within 80 um                     225.7 ps        setup slack fell to 8.6 ps
clusters of 48 within 40 um                     230.2 ps        more leaves, same depth
gated trees first, gate ICGx5 drives leaves     241.9 ps        main tree one level deeper (depth 9)
root buffer drives the first level's loads      223.7 ps        kept
root drive and clusters within 40 um            234.3 ps        worse
==============================================  ==============  ======================================

Kept state
----------

The tree stage removes the buffer that the root buffer alone drives, and
the root buffer drives that buffer's loads itself. Every branch loses one
stage, so the balance of the tree stays as it was.

=====================================  ============  ============
Figure, routed slice                   37fb845       root drive
=====================================  ============  ============
inside, latest                         200.7 ps      192.4 ps
inside, earliest                       176.5 ps      168.5 ps
skew inside                            24.1 ps       23.9 ps
setup, slow, after the ECO             +80.1 ps      +43.1 ps
hold, slow and fast, after the ECO     +41.0, +14.7  +37.6, +13.0
router and antenna violations          0             0
cell area, utilization                 12,699 um2    12,797 um2, 52%
=====================================  ============  ============

The root buffer now drives 124 um of wire, which costs 42 ps to the
second level where two stages cost 47 ps, so the stage gains 8 ps and
not a whole stage. The latest branch keeps a third level buffer with one
load on 13 um of wire, and the gated trees keep their root buffers.

Open
----

The inside figure is 192.4 ps, under the plan's 200 ps by 7.6 ps and
over the aim of 185 ps. The flat clock check and the top were not run on
this slice. Setup after the ECO fell from +80.1 to +43.1 ps between two
routings and was not traced. Removing the remaining one-load repeaters,
and a gate that drives its leaves without a buffer while the rest of the
tree is balanced to it, are untried.
