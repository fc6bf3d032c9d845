Release
=======

This chapter describes the releases of Aquamarine-OMU, the views that chip
integration receives, and how you rebuild them from the repository.

Version
-------

=================  ==============================================  ==============================================
Item               Release 1.3                                     Release 1.2
=================  ==============================================  ==============================================
Design             ``omu_top`` with eight instances of             the same
                   ``omu_slice``, ASAP7, 850 MHz at the slow
                   corner (SS, 0.63 V, 100 C)
RTL                commit c90cb40's ``rtl/``                       commit df57c06's ``rtl/``
Outline            slice 180 x 136.69 um, die 828 x 293.07 um      the same
Spare modules      24 in the slice, 32 in the top (one in each     the same
                   of the 16 link station regions), 26 cells each
Layout commit      ba4928c, built from a clean checkout by         1f0fe2d, built from a clean checkout by
                   ``make signoff`` (r32)                          ``make signoff`` (r29), and again at 40210a7,
                                                                   bit for bit (r30)
Sign-off           SIGNOFF PASS at both levels (r32), and with     SIGNOFF PASS at both levels, with the release
                   the release bars at 0ceb4c4 (r34); again from   bars (r30)
                   an empty build at 9cc62a1 (r35) and with the
                   release bars at 8ffbca5 (r39), the same GDS
Throughput         2,230 voxel updates per kcycle                  2,230 voxel updates per kcycle
=================  ==============================================  ==============================================

Release 1.3 mends three faults of release 1.2 in the RTL: merged updates
of a value outside the clamp limits, the walk's last cell and the clamp
order with crossed limits. It keeps the outline and the spare modules, and
its flat timing carries the SRAMs' derate and its shift mode times
``scan_en``. The layout is new, and ``eco/base.sha256`` holds its GDS
checksums. Release 1.2 stays rebuildable from commit 40210a7, release 1.1
from commit fcfc453, and release 1.0 (RTL of 4d26ebb, slice 180 x 121.3
um, die 828 x 262.29 um, 1,598 updates per kcycle) from commit 53f1311.

Sign-off runs
-------------

=========  ==========  =====================================================================
Run        Commit      Result
=========  ==========  =====================================================================
r24        a27f023     clean ``make signoff``: slice SIGNOFF OPEN (die-area goal), top
                       SIGNOFF FAIL (mutants 83.3%, one scan-enable slew at 327.3 ps),
                       project checks 7 of 7, throughput 2,230 per kcycle
r25        8613610     release layout with the slew fixed: slice ``--release`` SIGNOFF FAIL
                       on the die-area goal alone, top electrical and slack pass, hand-off
                       views built and read back; the top's release run was not made
r27        fcfc453     clean ``make signoff``: slice and top SIGNOFF PASS, project checks
                       7 of 7, throughput 2,230 per kcycle, top mutants 86.7%
r27        4fa19f5     ``--release`` runs: top SIGNOFF PASS (30 checks), slice SIGNOFF
                       PASS (29 checks), record checks pass; ``make handoff``: 22
                       views, every read-back passes, manifest not dirty
r29        1f0fe2d     release 1.2, clean ``make signoff`` with ``--record``: slice and top
                       SIGNOFF PASS, project checks 8 of 8, scan chains of release 1.1
r30        40210a7     release 1.2, clean ``make signoff`` with ``--release`` on another
                       machine, the same GDS at both levels: slice SIGNOFF PASS (29
                       checks), top SIGNOFF PASS (30 checks), record checks pass, project
                       checks 8 of 8; ``make handoff``: 22 views, every read-back passes,
                       manifest not dirty
r32        ba4928c     release 1.3, clean ``make signoff`` with ``--record``: slice SIGNOFF
                       PASS (28 checks), top SIGNOFF PASS (29 checks), project checks 8 of
                       8, self-test 13 of 13
r34        0ceb4c4     release 1.3, ``make signoff`` with ``--release`` in r32's checkout:
                       slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks),
                       record checks pass, project checks 8 of 8; ``make handoff``: 22
                       views, every read-back passes, manifest not dirty
r35        9cc62a1     release 1.3, clean ``make signoff`` with ``--record`` on another
                       machine, the same GDS and figures: slice SIGNOFF PASS (28 checks),
                       top SIGNOFF PASS (29 checks), project checks 8 of 8
r39        8ffbca5     release 1.3, clean ``make signoff`` with ``--release``, the same
                       GDS: slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks),
                       record checks pass, project checks 8 of 8; ``make handoff``: 22
                       views, every read-back passes, manifest not dirty
=========  ==========  =====================================================================

Commit 4fa19f5 adds only the figures that the first r27 run recorded, so
its release runs and hand-off read the same build. Commit 40210a7 adds to
1f0fe2d only the figures that r29 recorded, the base checksums, pictures
and documents, so r30's release runs judged r29's layout. Commit 0ceb4c4
adds to ba4928c only the figures that r32 recorded, the base checksums,
pictures and documents, so r34's release runs judged r32's layout. The
figures in the chapters Integration, Bus plan and Port budgets come from
r32.

Hand-off views
--------------

``make handoff`` writes these files under ``build/handoff/``, one folder a
level, and ``build/handoff/MANIFEST.json`` beside them.

=========================  =============================  ======================================
File                       View                           Written from
=========================  =============================  ======================================
``LEVEL.gds``              layout                         the flow's final GDS, the SRAMs as
                                                          empty cells
``LEVEL.lef``              abstract                       the final database, every routing
                                                          layer of the level closed over its
                                                          outline
``LEVEL_slow.lib``         timing model, SS corner        the final database and its SPEF,
``LEVEL_typical.lib``      timing model, TT corner        one corner a session, from the func
``LEVEL_fast.lib``         timing model, FF corner        constraints without port drivers
``LEVEL.v``                final netlist                  the flow's final netlist
``LEVEL_slow.spef``,       parasitics of each timing      the final database, with the kit's
``LEVEL_typical.spef``,    corner                         one set of extraction rules
``LEVEL_fast.spef``
``LEVEL.func.sdc``,        constraints of each mode,      ``constraints/``, written after the
``LEVEL.shift.sdc``        with the port budgets          clock tree with propagated clocks
=========================  =============================  ======================================

``LEVEL`` is ``omu_top`` or ``omu_slice``. The manifest lists every file with
its size and sha256, the commit that built it and whether the work tree
differed from that commit, the sums of the final DEF and GDS the views were
written from, the verdict of each read-back, and each level's last sign-off
report, with whether that run read the same layout. Where a level has no
sign-off report, the manifest says so.

The chapter Integration describes the views for the integrator, and the
chapters Port budgets and Bus plan give the budgets and the buses.

Rebuilding the views
--------------------

From a clean checkout, with the tools that ``tools/README.rst`` names
installed, run:

::

   make handoff

This builds both levels through synthesis, placement, the clock tree,
routing and the final GDS, unless they are already built from the same
inputs, and then writes the views. With both levels routed, writing the
views, reading them back and writing the manifest take under a minute.
From a clean checkout of commit 3418dfa, the whole ``make handoff`` took
5 minutes with 4 threads, and each stage's time is kept in
``build/LEVEL/logs/times.txt``. It gave the same 22 files, bit for bit, as
the build it was checked against, so the sums in the manifest identify a
hand-off.

``make handoff`` then reads every view back and stops with a FAIL line on
any fault:

* The router reads the kit's and the level's abstracts, the Liberty of each
  corner, the netlist linked over them, the SDC of each mode and the SPEF
  of each corner. It fails on an error or a warning that is not listed, on
  an abstract whose pins differ from the Liberty's or the netlist's, on a
  slice abstract that closes M6 or M7, on a top abstract that leaves M6 or
  M7 open over its outline, and on a loaded driver without parasitics.
* KLayout reads each GDS. It fails unless the GDS has one top cell with the
  abstract's outline, the top holds eight slices, and no cell but the SRAMs
  is empty.

``make handoff-selftest`` gives the read-back a truncated Liberty, LEF,
SPEF and GDS and a missing SDC of the slice in a scratch folder, and
passes only when each read-back fails.

Release steps
-------------

1. Build the final layout, and run ``make signoff`` until both levels give
   SIGNOFF PASS and the project's checks pass, or until every miss stands
   in ``signoff/pending`` with its figure and cause.
2. Run ``make doc-figures`` with the names of those runs, and commit the
   includes under ``doc/generated/``. The generator takes only whole
   sign-off runs, because a run of the ``ir`` check alone leaves the
   slices' currents out of the top's drop.
3. Fill in the layout commit and the sign-off runs above, and commit.
4. Run ``make handoff`` on a clean checkout of that commit, and check that
   the manifest names it, is not dirty, and names the sign-off reports of
   that layout.
5. Run ``signoff run --release`` on each level, and record both verdicts.
6. Hand over ``build/handoff/`` with its manifest.

For release 1.3, ``make handoff`` ran in 58 s in the checkout that r32
built, at commit 0ceb4c4, after its release runs. Every read-back passed,
and the manifest names commit 0ceb4c4, not dirty, with both levels'
release reports at PASS judging that layout (r34). On a clean checkout
of commit 8ffbca5, built from an empty folder to the same GDS, it ran
again in 65 s after the release runs of r39, with the same result, the
manifest naming commit 8ffbca5.

For release 1.2, ``make handoff`` ran on the clean checkout of commit
40210a7 that r30 built, after its release runs. Every read-back passed,
and the manifest names commit 40210a7, not dirty, with both levels'
release reports at PASS judging that layout (r30).

For release 1.1, ``make handoff`` ran in 56 s on a clean checkout of
commit a4348e3, whose layout is that of commit 8613610. Every read-back
passed, and the manifest names commit a4348e3, not dirty, with the
slice's release report judging that layout and no report for the top
(r25).

For release 1.0, ``make handoff`` ran in 66 s on the clean checkout that
r17 built, once it stood at commit ab86701, whose changes after 53f1311
touch only the bench, its cases, the run lists and the documents. Every read-back
passed, and the manifest names commit ab86701, not dirty, with the
slice's sign-off report at PASS and the top's at OPEN, both judging that
layout (the whole runs of r19). With the release bars the slice gives
SIGNOFF PASS and the top SIGNOFF FAIL, on the open throughput goal alone
(r18).
