First throughput measurement
============================

The workload run of the top-level bench gave 1,328 updates per kcycle at
16 contexts on commit d7f4e68, and 1,351 on commit 1b9bfb5, against 3,000
at that setting. An instrumented run of the top showed the traversers
granted in only 30% of the cycles in which they held an update, because
slices 2 and 6 had fewer than two free window entries in 40% and 34% of
cycles. The slice's own bench measured about 0.6 updates a cycle on space
that is already split, with each update holding a context for about 25
cycles. The causes found were one read-modify-write in flight per bank and
waits on the group lock table.

The limit is therefore how fast a slice frees its window, and the work
that follows is in the slice's descent pipeline, not in the traversers or
the crossbar.
