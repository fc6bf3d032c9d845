Surviving mutants of release 1.1's top
======================================

The top's mutant check of r24 caught 25 of the 30 mutants in its whole
draw, one short of the bar of 26. The draw does not move while the RTL is
frozen, so each of the five survivors was read in the RTL against the
bench's stimulus. Three tools were used on them:

* A copy of the RTL with all five faults written in by hand, each active
  only in its own instance (an instance-path check at elaboration) and
  selected at run time with ``+fault=N``. The copy was built into the
  top-level bench with a file list of its own.
* Monitors bound into every slice, every traverser and the top, which
  count the cycles in which each fault could act, over all twelve runs.
* The mutant bench that r24's check built, run from this branch's root
  so that it reads this branch's cases, with ``+signoff_mutant=N``.

One survivor changes the cycles a slice takes and, in a rarer case, the
map. A new part of the corners run, ``converge``, now catches it. The
other four change no port of ``omu_top`` in any reachable state.

Mutant 2, caught by the converge part
-------------------------------------

Mutant 2 holds at 1 the ``mergeable`` term of window entry 3 in the merge
compare of slice 3, for lane 1 only. The lane was taken from the mutant's
cell in the check's netlist, which compares entry 3 against the lane-1
input register of the slice. A lane-1 arrival whose voxel equals the
stale payload of entry 3 then picks entry 3 as its merge target even
while entry 3 is claimed or free. Because lane 1 takes the highest match,
the arrival loses a real merge into a lower entry, and the slice makes one
more descent. Where entry 3 is free and the edge that registers the
target also writes a lane-0 update of another voxel into entry 3, the
arrival merges into that update, and the other voxel's counts move to the
arriving voxel.

Both cases need a lane-1 arrival of the voxel that entry 3 last held, in
the few cycles between entry 3's dispatch and its reuse, while the window
merges on both lanes. The everyslice flood never met it, and the mutant
passed every run of r24.

The new part sends bursts of zero-length hits and short rays that end on
two to five voxels of a 12-cube, each burst into every slice in turn,
timed to ``stat_idle`` and compared between slices. The bursts come from
two fixed seeds, which were chosen from 90 seeds of six bursts each: 8 of
the 90 failed on the faulty copy, and seeds 54 and 82 each fail within
their first four bursts when run alone. Every value stays exact, and every
voxel touched is read at the end. The rule that the timing check holds is
now stated in the specification's section on updates inside a slice: the
same traffic moved by whole subvolumes, started from an idle unit on the
same phase after reset, keeps ``stat_idle`` low for the same number of
cycles in every slice, with no margin.

For the part on its own, ``case_converge()`` of ``model/make_cases.py``
wrote a case into a scratch folder, which the bench read with ``+cases``.
On the faulty copy and on the drawn mutant the part fails on its own and
inside corners with the same line:

::

   BENCH FAIL: timing: group 3, burst 3 kept stat_idle low for 269 cycles, burst 0 of the same traffic in another slice for 286 (cycle 5848, command 510, test converge)
   BENCH FAIL: timing: group 3, burst 3 kept stat_idle low for 269 cycles, burst 0 of the same traffic in another slice for 286 (cycle 123537, command 7692, test corners)

The mutant bench with no mutant (``+signoff_mutant=150``) passes corners.

The first faulty copy put the fault on both lanes. A directed lane-0 case
caught that copy with a wrong merge, voxel (33, 33, 1) reading 60 against
55, but the drawn mutant passes it, so it was not kept.

Survivors that cannot reach a port
----------------------------------

=======  ==========================================  =============================================================
Mutant   Fault                                       Why no port can see it
=======  ==========================================  =============================================================
7        DDA unit 3's ``step_on[2]`` register        The register feeds only the axis choice after a step, and the
         output stuck at 1                           fault matters only for rays with no z step. For such a ray the
                                                     z magnitude is 0, so the x-z and y-z differences start at
                                                     ``dist_z * |d_x| / 256`` and ``dist_z * |d_y| / 256``, both 0 or
                                                     more, and never change, since a step subtracts the z
                                                     magnitude. With both differences at or above zero, z taken
                                                     as on leaves the x and y terms as they are, and z wins only
                                                     when neither x nor y steps, a ray of no steps. A monitor saw
                                                     5,789 of unit 3's 22,866 steps without z over the twelve runs
                                                     (4,155 in corners), none with either difference below zero
                                                     and none whose axis the fault would change.
9        slice 4, port 2: ``data_context`` bit 0     The fault sits in the compare of context 1 alone. It differs
         held at 0 in the share compare              only when port 2 returns a read of context 1, and then marks
                                                     context 1 as waiting for its own read if it is requesting. A
                                                     read that is not an orphan returns in the cycle after its
                                                     grant, and the grant, or the fast read that follows a pointer, keeps
                                                     the context in its data state, where it does not request. A
                                                     monitor counted 745 such reads over the twelve runs (95 in
                                                     corners), none with context 1 requesting.
14       link 3's first station:                     The bit is the slice's ready flag, not a handshake, and the
         ``response_ready_out`` stuck at 1           response merge only ANDs the eight flags. A slice drops it
                                                     only in reset and in the bitmap write after a reset or a map
                                                     clear. Reset reaches every slice through the same stations,
                                                     and a map clear leaves the top only when the unit is drained
                                                     and reaches every slice in one cycle, where an empty window
                                                     retires it after the same number of cycles. The top stays in
                                                     reset for 12 cycles after the registered pin rises, past any
                                                     flag sent before the slices' reset. A monitor saw the eight flags low
                                                     together for 16,069 cycles and never apart.
18       slice 1's prune engine: ``context_q[0]``    The fault acts only in reset and clear cycles, which also send
         cleared in reset and clear cycles           the engine to idle, and the next accept reloads the register.
                                                     Its readers are the done context (waiting state only), the
                                                     lock holder (only with the lock set, after the read grant) and
                                                     the registered prune block, which is stale only in the first
                                                     read cycle, before any prune can reach the update stage. The
                                                     monitor saw slice 1 accept 24 prunes over the twelve runs, 11
                                                     on odd contexts, 7 of them with the even partner active. In
                                                     corners the everyslice part gives 4 prunes in slice 1, 2 on
                                                     odd contexts with the partner active. The fault changed the
                                                     register in 20 map-clear cycles of the origin run, and no
                                                     prune stage, lock or done used a value not loaded since.
=======  ==========================================  =============================================================

The faulty copy with each of these four faults passed all twelve runs of
the design description. On the drawn mutants, the mutant bench passed
every run with each of them as well (see the results below).

Mutant 7 would need a ray that steps and has no z magnitude but a z
difference below zero, which the ray setup cannot form. Rays that step in
z, in either sign or at a tie, have the flag set already.

A directed part of the corners run, ``zsteps``, now checks the z step of
every traverser. Its 92 short rays step in z with every sign of x and y,
tie z with x, y or both (from voxel centres, from voxel corners and at
unequal slopes), lie in the x-y plane (eight of them on a z boundary),
run along one axis, or span one voxel or none. Long rays fill the lower
traversers, so the set goes through traversers 0 to 3 in turn and through
traverser 3 a second time back to back. Every voxel touched and its
neighbours in z are read exactly. A scratch monitor bound into the four
traversers saw each of the 92 rays start in the planned traverser, five
times in all (0, 1, 2, 3, 3). Over the part, unit 3 took 134 upward and
140 downward z steps, and 142 steps with the x-z difference at 0 and 166
with the y-z difference at 0. No unit took a step without z while its
x-z or y-z difference was below zero.

On a faulty copy of the RTL, with traverser 3's registered z flag held at
0, its z step reversed, or its x-z tie given to z, the part fails alone.
In corners the converge part already fails on all three, so each fault
was held off until cycle 140,000, after converge's last ray. Corners then
fails in zsteps with the same voxel as the part alone:

::

   BENCH FAIL: voxel x 1 y 36 z 76 reads 7ffa, expected unobserved 0000 (check entry 21) (cycle 6148, command 1042, test zsteps)
   BENCH FAIL: voxel x 1 y 36 z 76 reads 7ffa, expected unobserved 0000 (check entry 11274) (cycle 148077, command 9908, test corners)

The drawn mutant 7 passes zsteps alone and corners on the mutant bench,
as does the bench with no mutant (``+signoff_mutant=150``), so it still
survives and rests on the argument above. The part adds 9,194 cycles to
corners (141,960 to 151,107), and corners took 24.5 s against 23.0 s
without it, in back-to-back runs on a shared machine.

Mutant 14 would matter only if one slice could be reset or cleared on its
own, which the design does not allow.

Results
-------

=================================================  ===================  ===================
Run                                                Before (r24 cases)   After (this branch)
=================================================  ===================  ===================
corners on the design, wall time                   17.2 s, 138 us       20.8 s, 167 us
all twelve runs on the design (run_bench.sh)       not run              64.4 s, 12 passed
mutant 2 on the mutant bench, corners              passes (survives)    fails (caught)
mutant 2 on the mutant bench, the other 11 runs    pass                 pass
mutants 7, 9, 14 and 18 on the mutant bench        pass                 pass every run
=================================================  ===================  ===================

The sign-off's design and bench checks pass on this branch:

::

   signoff run signoff/omu_top.toml --only design,bench -j 8
   PASS  bench        15 of 15 items passed, 70 s
           note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow

The slice's design and bench checks, whose runs include corners, pass as
well (``PASS  bench``, runs 63 s in all, with the same note). With mutant
2 caught, the whole draw should give 26 of 30, the bar. This
was not measured: the whole mutants check was not run here, and the
control draw was not looked at.

What was not done
-----------------

No absolute latency or rate bound was added with ``+max_cycles`` or
``+updates_floor``. The one cycle-only survivor that can act, mutant 2, is
caught by the relative check, whose figure is exact. Mutant 9 changes no
cycle at all, so no bound could catch it. The arguments for mutants 7, 9,
14 and 18 rest on reading the RTL and on the monitors, not on a proof.
The hand-written copies and the monitors are not kept.
