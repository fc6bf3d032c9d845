r34: release 1.3 with the release bars, and its hand-off
========================================================

Commit 0ceb4c4 holds the layout inputs of ba4928c, which r32 signed off
and whose figures it recorded in ``runs/signoff.csv``: the commits between
them add only the recorded figures, the base checksums, pictures and
documents. In the checkout that r32 built, brought to 0ceb4c4, one ``make
-k signoff SIGNOFF_OPTIONS="-j 8 --release"`` rebuilt nothing, since no
layout input had changed, and ran both sign-offs with the release bars,
the scan shift and reset checks, the self-test and the project's checks.
It took 70 minutes. The record checks compared every figure with r32's.

::

   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS omu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks passed 19 of 19 at the slice and 20 of 20 at the top.
The project's checks passed 8 of 8, their self-test 13 of 13, and the scan
shift of both levels and the reset check passed. The status lines are in
``runs/signoff_excerpts.rst``.

``make handoff`` then ran in the same checkout in 58 s. It wrote the 22
views, and every read-back passed: both levels in func mode at each corner
and in shift mode at the slow corner, and both GDS files. The manifest
names commit 0ceb4c4, not dirty, and both sign-off reports at PASS with no
check left out, each judging this layout by the sums of its DEF and GDS.

The corners case gained two parts after these runs (r33). They change no
layout input. The lock, design and bench checks of both levels pass on
them, and the top's coverage and mutant checks give unchanged coverage
and 18 of 20 of the control draw. The gate-level simulation of the whole
sign-off did not run on them.
