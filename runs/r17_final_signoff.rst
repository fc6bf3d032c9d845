Sign-off of both levels from a clean checkout, with the clock split closed
==========================================================================

Commit 53f1311, which holds the clock changes of r16, was cloned into a
folder beside the specification's lock, with ``build/`` on an empty
folder of its own, and built and judged by one command:

::

   make -k signoff SIGNOFF_OPTIONS="-j 8 --record"

That synthesized both levels, built both layouts, ran the whole sign-off
of the slice and then of the top on eight cores, the scan shift of both
levels' routed netlists, the reset check, the project checks' failing
inputs and the project checks. It took 74 minutes. The GDS of each level
has the same sum as the trial build of r16 (slice 27831698..., top
c1e188ed...), so the flow repeats. The sign-off figures were recorded in
``runs/signoff.csv``.

Verdicts
--------

::

   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN omu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The lock check ran and passed at both levels. The top's only open check
is the throughput goal:

::

   OPEN  goals        3 of 4 items passed, 0 s
           fail throughput_margin_per_kcycle: -402 (at least 0) [open: ...]

The die-area goals of both levels pass. The project checks passed 7 of 7,
the scan shift passed on the routed netlists of both levels, and so did
the reset check. ``runs/signoff_excerpts.rst`` holds both runs' status
lines.

Figures
-------

===========================================  ===================  =====================
Figure                                       omu_slice            omu_top
===========================================  ===================  =====================
setup slack, worst mode and corner           +40.7 ps             +117.9 ps
hold slack, worst mode and corner            +13.3 ps             +14.9 ps
static drop, VDD and VSS                     0.45%, 0.39%         1.43%, 1.22%
power of the workload, typical corner        27.6 mW              227.0 mW
mutants caught, all and control              93.3%, 95%           86.7%, 85%
line and branch coverage                     98.7%, 97.1%         99.1%, 98.1%
cells at synthesis                           32,849               20,584
die area                                     21,834 um2           217,176 um2
throughput of the workload                   \-                   1,598 per kcycle
===========================================  ===================  =====================

Against r14, the slice lost 18.2 ps of setup, on the paths from gated
registers, which its SLVT clock gates now clock later than the free
registers they feed (r16), and the top gained 24.9 ps of setup and 11.2
ps of hold, its station taps and logic column being trimmed to the new
slice. The top's worst hold is again a path from the crossbar into a
station, at the fast corner.

The project checks on the same layout:

=======================================  ==================  ==============
Check                                    Figure              Limit
=======================================  ==================  ==============
flat setup, worst                        +33.0 ps            0
flat hold, worst                         +13.4 ps            0
flat insertion, latest sink              556.4 ps            600 ps
flat skew                                53.6 ps             100 ps
clk to a slice clock pin                 346.6 to 372.4 ps   400 ps
slice pin to the latest sink             183.3 to 184.0 ps   200 ps
slice utilization                        52.89%              52% +- 1
widest channel                           11.82 um            12 um
SLVT share, slice, top, all              3.98, 2.59, 3.85%   35%
drop added per rail, VDD and VSS         1.88%, 1.61%        2.5%
link latency, every slice                4 and 4 cycles      4 cycles
=======================================  ==================  ==============

The plan's clock split and the slice's utilization, which missed in r14,
pass, and their rows left ``signoff/pending``. The throughput goal is the
one open item. The release runs are recorded in r18.
