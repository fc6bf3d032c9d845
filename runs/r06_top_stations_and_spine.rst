Top placement with link stations and the clock spine
=====================================================

The top netlist of 20,479 cells (5,962 registers, 52 clock gates) was
placed in the 828 x 268 um die with the 180 x 124 um slice abstract and
the slice's slow and fast trial views, by the flow of commit ba1578b. Each
link station is fenced into its band of the central channel: the second
station in three parts over its slice's lane 0, lane 1 and response pins,
the first halfway from the crossbar. The rest of the top's logic is fenced
into x = 4 to 56 um. Setup was repaired in the func mode (``scan_en``
low), hold at the slow and fast corners with ``scan_en`` free.

Placement
---------

With ideal clocks the worst setup slack is +78.0 ps and the worst hold
slack +20.1 ps. Global routing ends with no overflow; the tightest area
(118% of what detailed routing can fill) is at the west end of the central
channel, over the first stations of slices 0 and 7. Placement takes 55 s.

The -671 ps of the first placement (r03) came from ``scan_en`` into the
slices, whose trial view then asked 679 ps of setup at that pin. The func
mode holds ``scan_en`` constant, so the flow now repairs and reports setup
with it held low. Hold repair still runs with it free, and with no setup
check from it, because its misses made hold repair take its buffers back.

Clock tree
----------

The spine is built by script: a buffer at the ``clk`` pin, three along the
trunk to the centre of the slice array, equal west and east branches to
the four column nodes, and a driver beside each slice clock pin. Each
column node also feeds a station tap, and a branch from the trunk feeds
the top logic; delay buffers at the head of each tap were trimmed by
measurement. The tree builder works only below the taps and the clock
gates. The spine's buffers are SLVT (BUFx16f and BUFx12f), the delay
buffers and trees LVT. The stage takes 28 s.

=====================================  ==================  ==================
Slow corner, late arrival              Placement estimate  Global routes,
                                                           extraction rules
=====================================  ==================  ==================
slice clock pins (all eight)           322.9 to 324.1 ps   294.8 to 301.9 ps
station flops (four taps)              515.3 to 546.9 ps   493.2 to 512.8 ps
top logic flops                        525.9 to 550.4 ps   493.9 to 519.0 ps
top registers, spread                  35.1 ps             25.8 ps
worst setup slack                      +46.8 ps            \-
worst hold slack, both corners         +10.0 ps            -9.5 ps
=====================================  ==================  ==================

The slice's trial tree reaches its registers 199.7 to 220.4 ps after its
clock pin, so the slices' registers stand at about 524 to 545 ps and the
top's at 515 to 550 ps. On placement estimates the flat design spans 515
to 550 ps, against the specification's 600 ps and 100 ps of skew.

The worst setup paths after the tree are in the ray setup
(``u_ray_setup.magnitude_z_2`` to ``words_yz_3``, +46.8 ps), and no path
needs an RTL change. Through the slices' link pins the worst setup slack
is +310 ps and the worst hold slack +18.5 ps.

What was not run: detailed routing, extraction, sign-off and flat timing.
The slices are timed through their trial views from the trial tree, so
the figures at the slice pins are estimates. Hold at -9.5 ps on global
routes is left for the repair after routing.
