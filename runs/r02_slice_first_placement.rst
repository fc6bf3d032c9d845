First placement of the slice
============================

The slice netlist of 36,412 cells (16 contexts) was placed in the plan's
outline of 168 x 116 um by the flow of commit d124af7, with scan flops
swapped in and 16 chains of 432 flops stitched. The place stage did no
timing repair.

Placement read 60.2% utilization against the 52% target, and a WNS of
-171.8 ps (TNS -7.30 ns) at the slow corner with ideal clocks. The worst
paths run from the update stage into the descent contexts.

The first position of the bitmap, in the middle of the north band,
overflowed global routing at its pin edge. Three positions were placed on
one netlist:

=================  ========  ========  ================  ===============
Bitmap position    WNS (ps)  TNS (ns)  Congestion peak   Short edges
=================  ========  ========  ================  ===============
centre             -110      -0.15     295%              2,370
east end           -219      -6.1      141%              54
x = 120 um (kept)  -55       -1.24     138%              0
=================  ========  ========  ================  ===============

The trial clock tree reached the flops in 208 to 274 ps (rising) and 212
to 284 ps (falling), against 230 ps inside the slice, with larger LVT
buffers. SLVT buffers gave 267 ps.

The utilization shows that the outline is too small for the measured
area. With 8 contexts the slice synthesizes about 1,000 um2 smaller, and
repair, the clock tree and hold buffers add about 5 to 8% after placement.
A core of about 22,000 um2 brings the routed slice to 52%, so the outline
became 180 x 124 um (22,320 um2), and the die 828 x 268 um, which keeps
the 3:1 shape. See the design review's row on the outline.
