r39: release 1.3 with the release bars from an empty build
==========================================================

Commit 8ffbca5 holds release 1.3's layout inputs, with the bench changes
of r36 (the slice bench's lanes with no update, the rate cases and ``make
handover-rate``) and the documents since r34. One ``make -k signoff
SIGNOFF_OPTIONS="-j 8 --release"`` on a clean checkout of 8ffbca5, beside
the lock, with an empty build folder, rebuilt both levels from synthesis
to GDS and ran both sign-offs with the release bars, the scan shift and
reset checks, the self-test and the project's checks. It took 93
minutes, beside the ECO trial's sign-offs of r38.

::

   SIGNOFF PASS omu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS omu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both GDS files equal ``eco/base.sha256`` (slice 268598c9..., top
60991c7a...). The record checks compared every figure with r32's and
passed 19 of 19 at the slice and 20 of 20 at the top. The project's
checks passed 8 of 8 with r32's figures, their self-test 13 of 13, and
the scan shift of both levels and the reset check passed. The top's
bench runs took 52 s, over the 40 s that sign-off advises.

``make handoff`` then ran in the same checkout in 65 s. It wrote the 22
views, and every read-back passed: both levels in func mode at each
corner and in shift mode at the slow corner, and both GDS files. The
manifest names commit 8ffbca5, not dirty, and both sign-off reports at
PASS with no check left out, each judging this layout by the sums of its
DEF and GDS.

The status lines are in ``runs/signoff_excerpts.rst``.
