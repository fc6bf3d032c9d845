Clock margins of release 1.3 against release 1.2
================================================

Release 1.3 reaches the slice clock pins at up to 393.7 ps (plan 400 ps),
takes 197.0 ps inside a slice (200 ps), and gives 590.8 ps of insertion
delay (600 ps) and 86.9 ps of skew (100 ps). Release 1.2 gave 383.6,
194.9, 578.5 and 69.5 ps. The top's spine and the slice's tree builder
settings are the same in both. This record traces where the time went.

Both releases were rebuilt from their commits with ``make all`` on this
machine, release 1.2 at 40210a7 and release 1.3 at 9cc62a1 (the build of
r35), and both gave the GDS checksums of their ``eco/base.sha256``. The
figures below come from ``make checks-flat-clock``, which reads the
flow's own parasitics and gives the same figures as the sign-off runs
(r30 and r32), and from scratch sessions of the router that walk each
slice's clock back to the ``clk`` port at the slow corner with the same
parasitics.

Where the time went
-------------------

========================================  ===========  ===========  ======
Figure (slow corner)                      Release 1.2  Release 1.3  Change
========================================  ===========  ===========  ======
latest slice pin (slices 0, 1, 6, 7)      383.6        393.7        +10.1
earliest slice pin (slices 2 to 5)        362.3        369.2        +6.9
slice sinks from the entry, earliest      167.8        179.6        +11.8
slice sinks from the entry, latest        194.9        197.0        +2.1
top registers, earliest                   509.0        503.8        -5.2
top registers, latest                     570.9        558.3        -12.6
insertion delay                           578.5        590.8        +12.3
skew                                      69.5         86.9         +17.4
========================================  ===========  ===========  ======

The insertion delay is the latest slice pin plus the latest sink inside
that slice, so 10.1 of its 12.3 ps come from the spine and 2.1 from the
slice's tree. The skew runs from the earliest top register, a register
of the second station of a request link, to that latest slice sink. It
grew by those 12.3 ps and by the 5.2 ps by which that station register
is now clocked earlier.

The spine
---------

The spine keeps its buffers (BUFx16f, SLVT), their places and the
lengths of its M6 runs. Its routing changed. Along the west way to
slices 0 and 7:

=======================================  ============  ============
Stage                                    1.2 (ps)      1.3 (ps)
=======================================  ============  ============
wires, port to root and root to trunk 1  38.2          38.0
wire, trunk 1 to trunk 2                 33.4          35.6
wire, trunk 2 to trunk 3                 37.1          40.3
wire, trunk 3 to west 1                  20.8          22.3
wire, west 1 to west 2                   16.4          16.3
wire, west 2 to the column buffer        20.7          24.0
wire, column buffer to the pin           1.0           1.0
seven buffers, root to column            214.1         215.5
slice 0's pin                            381.7         393.0
=======================================  ============  ============

The wires give 9.9 of the 11.3 ps, and the buffers 1.4 ps through the
slower edges that reach them. The trunk nets carry 4 to 11 um more M7,
where the router jogged their M6 runs across tracks (trunk 1 from 10.1 to
21.0 um of M7, trunk 2 from 26.1 to 30.4 um, trunk 3 from 8.2 to 12.2 um).
The west branch's second net has four more vias at nearly the same length,
and its 3.3 ps reach only the column buffer of slices 0 and 7, so slices 1
and 6 are 7.0 ps later. The east way shares the trunk's 5.3 ps and gains
up to 1.6 ps in its own wires, so slices 2 to 5 are 5.3 to 6.9 ps later.
The placement of the top's logic around the channel changed with the new
RTL, so the router took other tracks. This is the variation that r16 found
between routings of one design, up to 15 ps.

The slice's tree
----------------

The slice's tree was built again on the new placement. It now puts its
sinks in a band of 17.4 ps, against 27.1 ps in release 1.2, but the band
starts 11.8 ps later, and its latest sink only 2.1 ps later. The latest
sinks sit behind the write buffer's clock gate of update port 2, whose
branch runs from the third level of the tree up the slice by 19 um and
back, 63.5 um from the leaf buffer to the gate.

Not changed
-----------

Each figure still meets its target, by 6.3, 3.0, 9.2 and 13.1 ps. No
layout change was made for them, since a change to the spine or the
tree needs a new layout of both levels and its own sign-off. Two ways
are open. The spine's nets can be routed before the rest with their
tracks held, which the flow does not do now, because the router does
not keep a wider rule on them (r16). The slice's gated branches can be
clustered closer to their gates. Neither was tried.
