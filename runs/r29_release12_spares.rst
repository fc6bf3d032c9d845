r29: release 1.2 base with spare modules
========================================

One ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` from a clean
checkout of commit 1f0fe2d rebuilt both levels with the spare modules of
the plan's chapter Floorplan and gave SIGNOFF PASS for ``omu_slice`` (28
checks) and for ``omu_top`` (29 checks). The project's checks pass, 8 of 8
with the new spare-distance check, the self-test 11 of 11, and the scan
shift simulation of both levels passes with the chain lengths of release
1.1 (slice 15 chains of 502 and one of 503 flops, top 13 of 600 and three
of 601). The figures were recorded in ``runs/signoff.csv`` (commit
8b0e9de of that checkout, 4e8ef6c here).

Spares
------

=====  =======  =====  ==========  ===========================  ============================
Level  Modules  Cells  Area (um2)  Worst held distance          Utilization
=====  =======  =====  ==========  ===========================  ============================
slice  24       624    83.98       20.08 um (25 um rule)        52.40% with, 52.06% without
top    32       832    111.97      22.11 um in the logic column \-
=====  =======  =====  ==========  ===========================  ============================

Utilization is the project's check, cells, taps and SRAMs over the
24,589.1 um2 core, and "without" takes the spare area out of the same
layout. Each of the 16 station regions holds its module. The farthest
station member lies 68.3 um from its station's module, and 3,883 cells in
the other channels (clock and repair buffers, not held) lie up to 95.8 um
from a module.

The first build of these modules left the spare flops' clock pins open,
because the insertion connected signal pins only. The sign-off's structure
check reported them as undriven, its constrained check as unclocked, and
the spare-distance check, given the tie rule, failed on every module. With
the clock pins on the tie-low net all three pass.

Against release 1.1
-------------------

======================================  ===============  ===============
Figure                                  r27 (1.1)        r29 (1.2)
======================================  ===============  ===============
slice setup / hold at sign-off          +57.8 / +12.9    +69.3 / +11.6
top setup / hold at sign-off            +120.3 / +15.8   +46.1 / +14.5
flat setup / hold                       +43.1 / +13.0    +51.1 / +13.0
flat insertion delay / skew             565.6 / 76.9     578.5 / 69.5
clock to the slice pins                 354.6 to 372.5   362.3 to 383.3
clock inside the slice                  193.1            194.9
slice static drop / top                 0.454% / 1.205%  0.454% / 1.205%
mutants slice / top                     96.7% / 86.7%    96.7% / 86.7%
throughput margin (per kcycle)          230              230
======================================  ===============  ===============

Every figure stays inside the specification. The top's setup slack fell
by 74 ps, more than the spread between routings of one design, and its
cause was not found in this run: the worst top path was not read. The
slice pins' latest clock arrival rose by 10.8 ps, to 16.7 ps under 400.

Rebuild
-------

The slice and top GDS of this run (sha256 aec7b8cf... and e1f57754...)
equal those of a second build of the same commit in another build folder,
so make rebuilds the base bit for bit. ``eco/base.sha256`` records them,
and ``make base-check`` passes on this build and fails on the first spare
build with open clock pins (both sums differ).

Not run here: the release runs of the top, ``make handoff``, and the trial
of the metal-only ECO stage on this base.
