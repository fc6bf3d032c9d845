Release 1.1 runs
================

The release layout is that of commit 8613610, built from a clean checkout
(a clone at a4348e3, whose commits after 8613610 change only documents).
Its slice is bit for bit the slice of r24 (GDS sha256 41cb3fd0...), and
its top differs from r24's only in the ECO's slew buffers on the scan
enable tree (top GDS sha256 b6a91d7a...).

=======================================  ==============================================
Run                                      Result
=======================================  ==============================================
slice, ``--release -j 8``                SIGNOFF FAIL, 28 passed, failed on the
                                         die-area goal alone (open items fail under the
                                         release bars); the record check passed, 19 of
                                         19 figures within 2% of r24. 20 minutes.
top, ``--only electrical,slack`` on the  electrical 13 of 13 and slack 36 of 36 pass;
same layout                              setup +87.1 ps, hold +15.8 ps
``make handoff``                         22 views, every read-back passes, manifest at
                                         a4348e3, not dirty; the slice's report judges
                                         this layout, the top has no report
project checks on the same layout        flat setup +43.1 ps and hold +13.0 ps, insertion
                                         566.0 ps, skew 77.1 ps, pins 354.8 to 372.8 ps,
                                         inside 193.1 ps, utilization 52.04%, channels
                                         11.82 um, SLVT 3.05%, link 4/4 (the drop split
                                         was not rerun, since it reads a whole top run)
=======================================  ==============================================

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL omu_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The top's release run (``signoff run signoff/omu_top.toml --release``)
was not made. The top's whole run takes about 60 minutes on this layout,
54 of them in DRC (r24), and did not fit before this session's end. Its
verdict would be FAIL in any case, because its die-area goal and its
mutant check are open. On this layout only the top's electrical and slack
checks ran; every other check of the top rests on r24, whose layout
differs only in the slew buffers named above.
