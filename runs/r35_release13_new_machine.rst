r35: release 1.3 rebuilt and signed off from an empty build
===========================================================

Commit 9cc62a1 holds release 1.3's layout inputs, and adds to it only
the interface chapter's rule for the one-at-a-time hand-over. On a fresh
machine with an empty build folder, one ``make -k signoff
SIGNOFF_OPTIONS="-j 8 --record"`` on a clean checkout of 9cc62a1, beside
the lock, rebuilt both levels from synthesis to GDS and ran both
sign-offs, the scan shift and reset checks, the self-test and the
project's checks. It took 93 minutes.

::

   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS omu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both GDS files equal ``eco/base.sha256`` bit for bit (slice 268598c9...,
top 60991c7a...), so the flow repeats on this machine. The figures that
the run wrote to ``runs/signoff.csv`` equal r32's, and the file did not
change. The project's checks passed 8 of 8 with r32's figures (flat setup
+54.7 ps, flat hold +13.4 ps, insertion 590.8 ps, skew 86.9 ps,
utilization 52.36%, drop 1.612% over both levels), their self-test 13 of
13, and the scan shift of both levels and the reset check passed.

The bench's runs took 45 s at the slice's sign-off and 59 s at the
top's, over the 40 s that sign-off advises, as in r32.

This build is the base of the ECO trial of r38 and the clock trace of
r37. Release 1.2 was also rebuilt here from commit 40210a7 with ``make
all``, and gave its own base checksums (slice aec7b8cf..., top
e1f57754...).
