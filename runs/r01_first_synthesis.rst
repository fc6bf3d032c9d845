First synthesis and the descent context setting
===============================================

The slice was synthesized at the slow corner (SS, 0.63 V, 100 C) with
``make synth-slice`` on the RTL of commit 1b9bfb5, once for each of three
settings of ``DESCENT_CONTEXTS``. The workload run of the top-level bench
gave the throughput figure for each setting.

==========  ======  =========  ============  =====  ========  ===========
Contexts    Cells   Registers  Area (um2)    SLVT   WNS (ps)  Updates per
                               with macros                    kcycle
==========  ======  =========  ============  =====  ========  ===========
8           29,037  6,069      9,728         1.9%   -53.6     1,009
16          36,412  6,912      10,720        3.1%   -36.4     1,351
24          44,972  7,770      11,802        4.5%   -64.9     1,517
==========  ======  =========  ============  =====  ========  ===========

The plan sets the contexts to bring the slice nearest its estimate of
22,000 cells. Every setting is over it, and 8 is the nearest, so the
design uses 8 (commit 523cbb1). The slice stays 7,037 cells over the
estimate. The largest register groups are the coalescing window (about
2,000 flops), the root groups (1,024) and the contexts, and none of them is
cut to reach the estimate.

With 8 contexts the specification's throughput target is 2.0 updates a
cycle (2,000 per kcycle). The top synthesized to 19,921 cells with 5,842
registers and a WNS of -53.6 ps in the ray setup's product stage.

What was not run: no setting was placed, and the throughput figures come
from the RTL only.
