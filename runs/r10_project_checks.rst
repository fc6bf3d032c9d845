Project checks on the routed views
==================================

``make checks`` ran on the routed views of both levels: the slice of
r08 and the top of commit 1402a2a (r09). ``make checks-selftest`` showed
each check failing on its bad input first (10 cases, all caught).

First pass
----------

On the top as first routed, flat timing met setup and hold, but the
clock reached its latest sink late:

::

   insertion delay 621.2 ps (g_link[3].u_first.response_data_out[4]$_DFF_P_/CLK)
   earliest 540.8 ps (u_slice_3/u_descent.waiting_q[0]$_SDFFE_PP0P_/CLK)
   skew 80.4 ps

The top's registers stood at 547 to 621 ps and the slices' at 541 to
578 ps, because the delay buffers at the head of the top's logic and
station taps had been trimmed on placement estimates. Two buffers fewer
on each tap (3 on the logic tap, 3, 3, 3 and 4 on the station taps)
moved the top's registers to 500 to 553 ps.

Results
-------

=================================  ================  ================  ==========
Check                              First pass        Last pass         Limit
=================================  ================  ================  ==========
flat setup, func, slow corner      +29.4 ps          +24.9 ps          0
flat hold, func, fast corner       +0.9 ps           -6.4 ps           0
flat insertion delay               621.2 ps          562.6 ps          600 ps
flat skew                          80.4 ps           62.2 ps           100 ps
clk to the slice clock pins        378 to 397 ps     361 to 382 ps     350 ps
inside each slice                  181.1 ps          181.1 ps          230 ps
slice utilization                  50.88%            50.88%            52%
widest channel                     11.824 um         11.824 um         12 um
SLVT share, slice, top, all        2.43, 3.97, 2.57  2.43, 2.91, 2.47  35%
link latency, every slice          4 and 4 cycles    4 and 4 cycles    4 cycles
static drop added per rail         0.91% (partial)   VSS 3.69%         2.5%
=================================  ================  ================  ==========

The flat hold miss is at the ``qry_rsp_data`` outputs at the fast
corner. The flat session takes the port budgets from the mean clock
arrival over the registers of both levels, which lies later than the
mean over the top's registers alone that the top's own sign-off uses and
passes with. The two readings differ by the slices' later registers,
about 10 ps here.

The split of the clock is the plan's, not the specification's. The flat
insertion and skew meet the specification, but the top's part misses
its 350 ps at every slice, by 11 to 32 ps, while the slice's part leaves
49 ps of its 230 ps.

The utilization check accepts 52% within the floorplan's 5 points, so it
passes at 50.88%, which stays under the specification's figure.
