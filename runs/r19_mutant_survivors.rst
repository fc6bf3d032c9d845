Surviving mutants
=================

The top's mutant check of r17 passed, with 26 of 30 mutants caught in
the whole draw and 17 of 20 in the control draw, and the slice's with 28
of 30 and 19 of 20. Each of the seven
survivors was read in the RTL against the bench's stimulus, and where a
fault could matter, a copy of the RTL with the fault written in by hand
was simulated beside the design, or watched by a monitor over all ten
bench runs. Six survivors cannot change any port of ``omu_top``. One can,
and a new bench run now catches it.

Survivors that cannot reach a port
----------------------------------

=======  ===============================================  ==========================================================
Mutant   Fault                                            Why no port can see it
=======  ===============================================  ==========================================================
5        DDA unit 3's ``step_on[2]`` stuck at 1           A ray with no z step has a z magnitude of 0, so its x-z and
                                                          y-z differences never fall below zero and z never wins the
                                                          axis choice. The fault only matters with x and y off too,
                                                          a ray that takes no step. A side-by-side unit run of the
                                                          real and the faulty traverser over 20,546 random rays (62%
                                                          with no z step) gave no difference; the opposite fault gave
                                                          1.1 million.
8        slice 4, port 2: one bit of ``data_context``     The fault reaches only the share comparator of context 1,
         held at 0 in the share check                     so it matters only when port 2 returns a read owned by
                                                          context 1 while context 1 itself waits for that group. A
                                                          context stays in its data state from its grant until its
                                                          data returns, and a monitor saw no such cycle among about
                                                          70,000 shared reads.
13       link 3's first station: ``response_ready_out``   The slices' readies are low only in the bitmap write after
         stuck at 1                                       a reset or a map clear, and reset and the clear reach all
                                                          eight slices on the same cycle, so the eight readies are
                                                          always equal. A monitor saw them fall together for 25 to
                                                          665 cycles a run and never split.
17       slice 1's prune engine: ``context_q[0]``         The fault acts only in reset or clear cycles, which also
         cleared in reset and clear cycles                send the engine to idle, and the next accept reloads the
                                                          register before any reader uses it. A monitor saw the
                                                          engine never leave idle with a value not loaded since.
93       slice 4's descent: the result match for          A context's result kind is write only when a result for
         ``uniform_q`` taken as always true               that context arrived, so the removed term is redundant. A
                                                          monitor counted no cycle of a write kind without a result,
                                                          against about 55,000 with one.
94       slice 3, port 4: ``~prune_blocked`` held at 0    A prune reads the parent of a level-4 group, a level-3
                                                          group in banks 0 to 3, and the arbiter grants a prune only
                                                          on the port of its bank, so port 4 never carries a prune.
=======  ===============================================  ==========================================================

These are equivalent mutants of the RTL as it stands. Mutant 13 would
matter if a slice could be reset or cleared on its own, which the design
does not allow.

Mutant 90, a real miss of the bench
-----------------------------------

Mutant 90 holds low the compare of the prune lock against the group that
port 1 of slice 7 returns. A descent that reads the parent word between
the prune's read and its write-back then takes the old pointer into the
2-cube group that the prune frees, and its update is lost. No bench run
timed an update into that window, which is three cycles wide and must
fall on a parent in the faulty port's bank.

The new run ``prunerace`` takes one to four groups after a reset, which
moves the parent's group across the banks, drives a 2-cube in slice 7 to
one hit short of its prune, then sends the pruning hit and, 0 to 16
cycles later, a miss into the same 2-cube, and checks the 2-cube after
each try. It passes on the design. On copies with the compare held low
on one bank port, it fails on each of ports 0 to 3:

::

   FAIL  test=prunerace          3.308 s  BENCH FAIL: voxel x 44 y 40 z 40 reads 896, expected 794 to 794 (check entry 377) (cycle 31599, command 1231, test prunerace)

A whole sign-off run of the top with the new run in the bench, on the
same build of the layout of 53f1311 (commit cf8a17c, which changes only
the bench, its cases and its documents), recorded its figures:

::

   signoff run -j 8 --record signoff/omu_top.toml

Mutant 90 is now caught by ``prunerace``, and the other six survive:

::

   PASS  mutants      2 of 2 items passed, 1760 s

=================  ==================  ==================
Draw               r17                 r19
=================  ==================  ==================
all                26 of 30, 86.7%     26 of 30, 86.7%
control            17 of 20, 85%       18 of 20, 90%
=================  ==================  ==================

The run ends as r17 did, in SIGNOFF OPEN with 28 checks passed and the
throughput goal open, and its recorded figures equal those of r17:

::

   SIGNOFF OPEN omu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The slice's survivors
---------------------

The slice's mutants run in the slice instance ``u_slice_0`` of the
top-level bench, with the runs that the slice's design description lists.

=======  ===============================================  ==========================================================
Mutant   Fault                                            Finding
=======  ===============================================  ==========================================================
20       the descent's voxel load taken for every idle    An idle context loads the dispatched voxel on every cycle,
         context                                          and every reader of ``voxel_q`` picks a busy context. A
                                                          copy with the fault in every slice passed all eleven runs.
                                                          Equivalent.
29       the share compare of ``share_hit_q`` inverted    The wrong context keeps waiting and reads the group itself,
                                                          so no value at a port changes, only the cycles a slice
                                                          takes. With every compare of slice 0 inverted by hand,
                                                          the ``slices`` run, which times the same traffic in every
                                                          slice, failed (2,233 against 2,211 cycles). The slice's
                                                          list now holds that run (commit ab86701), but the
                                                          sign-off's own mutant still survives it, so it stays a
                                                          miss of the bench.
92       bank 0's ``stage_modify`` held at 0              A split or prune read of bank 0 can be granted one cycle
                                                          early, beside a leaf write-back in the update stage. Read
                                                          in the code, a query of bank 0 one cycle later would then
                                                          overwrite the write buffer and lose the leaf's write. No
                                                          run has shown it: the trigger occurs 12 times in the
                                                          workload, never with a bank-0 query a cycle later, and a
                                                          directed case that streams queries into slice 0 while it
                                                          splits passed on the faulty copy too. It stays a miss of
                                                          the bench.
=======  ===============================================  ==========================================================

A whole sign-off run of the slice with the ``slices`` run added
(commit ab86701, same build) gave SIGNOFF PASS with 28 checks passed and
its recorded figures equal to those of r17. Its mutant draw is caught
as before, 28 of 30 and 19 of 20, with 20, 29 and 92 surviving:

::

   PASS  mutants      2 of 2 items passed, 1016 s
           note: survivor 20 (all): rtl/slice/omu_descent.sv:293: ...
           note: survivor 29 (all): rtl/slice/omu_slice.sv:394: 'share_context[q] == CONTEXT_BITS'(c)' inverted, in the logic of share_hit_q
           note: survivor 92 (control): rtl/slice/omu_update.sv:232: g_port[0].u_update.stage_modify stuck at 0
   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's mutant 29 is likely narrower than the hand-made fault,
one compare of one port and context rather than all of them; this was
not checked. Mutants 29 and 92 need directed cases that were not
written.
