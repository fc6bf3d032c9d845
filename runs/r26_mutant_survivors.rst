Surviving mutants of release 1.1
================================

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
* The mutant bench that r24's check built, run from the checkout's root
  so that it reads the new cases, with ``+signoff_mutant=N``.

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
Run                                                Before (r24 cases)   After (f4254f4)
=================================================  ===================  ===================
corners on the design, wall time                   17.2 s, 138 us       20.8 s, 167 us
all twelve runs on the design (run_bench.sh)       not run              64.4 s, 12 passed
mutant 2 on the mutant bench, corners              passes (survives)    fails (caught)
mutant 2 on the mutant bench, the other 11 runs    pass                 pass
mutants 7, 9, 14 and 18 on the mutant bench        pass                 pass every run
=================================================  ===================  ===================

The sign-off's design and bench checks pass at commit f4254f4:

::

   signoff run signoff/omu_top.toml --only design,bench -j 8
   PASS  bench        15 of 15 items passed, 70 s
           note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow

The slice's design and bench checks, whose runs include corners, pass as
well (``PASS  bench``, runs 63 s in all, with the same note). With mutant
2 caught, the whole draw should give 26 of 30, the bar. This
was not measured: the whole mutants check was not run here, and the
control draw was not looked at.

The top's mutant check
----------------------

The sign-off's mutant check of the top alone, on commit de0d733 (the
converge part in corners, the workload held to 2,000 updates per kcycle,
before the zsteps part), caught 26 of 30:

::

   signoff run -j 8 signoff/omu_top.toml --only mutants
   FAIL  mutants      2 of 3 items passed, 1156 s
           fail pending/*: nothing fails under the pending row omu_top:mutants: remove the row
           note: survivor 7 (all): rtl/top/omu_dda.sv:244: u_dda_3.step_on[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 3)
           note: survivor 9 (all): rtl/slice/omu_hazard.sv:57: u_slice_4.g_port[2].u_update.data_context[0] stuck at 0 ...
           note: survivor 14 (all): rtl/top/omu_link_stage.sv:38: g_link[3].u_first.response_ready_out stuck at 1
           note: survivor 18 (all): rtl/slice/omu_prune.sv:93: u_slice_1.u_prune.context_q[0] stuck at 0 ...

Both bars pass, and the one failing item is the pending row itself, which
sign-off asks to remove once nothing fails under it. The row was taken
out of ``signoff/pending``, and the whole run r27 measures the check
again. The control draw keeps four survivors (mutants 92, 94, 95 and 98,
16 of 20 against the bar of 14), which were not analysed here.

What was not done
-----------------

No absolute latency or rate bound was added with ``+max_cycles`` or
``+updates_floor``. The one cycle-only survivor that can act, mutant 2, is
caught by the relative check, whose figure is exact. Mutant 9 changes no
cycle at all, so no bound could catch it. The arguments for mutants 7, 9,
14 and 18 rest on reading the RTL and on the monitors, not on a proof.
The hand-written copies and the monitors are not kept.

The slice's survivors of release 1.1
------------------------------------

The slice's mutant check of r24 passed with 28 of 30 mutants caught in
the whole draw and 17 of 20 in the control draw. Its five survivors were
read in the RTL and in the mutated netlist that the check builds
(``mutants/mutated.v``), and each was written by hand into a copy of the
RTL and simulated with all twelve runs of the slice's list, the new one
included. The drawn mutants were run on the prebuilt mutant bench of r24
from the worktree's root.

The mutated netlist replaces the module ``omu_slice``, so the drawn
mutant sits in all eight slices, not in ``u_slice_0`` alone. The bursts
of the ``slices`` run show it. With mutant 103 every burst of group 0
takes 2,200 cycles and with mutant 106 every burst takes 2,156, against
2,161 without a mutant, and the run passes both times:

::

   timing: group 0, burst 0 kept stat_idle low for 2200 cycles
   timing: group 0, burst 7 kept stat_idle low for 2200 cycles, as burst 0 did

The timed bursts compare slices with each other, so they cannot see a
drawn mutant that changes only cycles. This also explains why mutant 29 of
r19 survived the ``slices`` run while a hand-made copy in slice 0 failed
it. Copies with a fault in slice 0 alone were therefore run beside copies
with the fault in every slice.

=======  ==================================================  =====================  ===========================
Mutant   Fault                                               Test                   Result
=======  ==================================================  =====================  ===========================
1        bit 15 of the partner's second miss term held at    partnercount           caught
         1 in one carry term
22       context 0 loads the dispatched voxel in every       none                   equivalent, stays
         idle cycle
103      the allocator's bank pointer advances again in      workload held to the   caught
         the cycle after each refill                         specification's rate
106      the pair bit of entries 1 and 13 written from the   pairorigin             caught
         younger lane whenever lane 1 does not write 13
110      the pair bit of entries 4 and 14 never written      pairreuse              caught
         when the younger lane takes entry 14
=======  ==================================================  =====================  ===========================

The three parts are joined, as ``corners`` joins its parts, into the case
``partners``, the twelfth run of ``designs/omu_slice.json`` (commits
61f57f1, 09df885 and ba52701, lists in 993c852). The workload run of the
slice's list now carries ``+updates_floor=2000`` (commit 4288db7).

Mutant 1, the partner's miss terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault holds bit 15 of the second radix-4 term at 1 in the ``b & c``
carry of the partner's miss count. With a negative miss increment of
less than 2,048 in magnitude, every term that is not zero has bit 15 set,
so the fault only matters when the first two terms are zero and the third
is not: a count of exactly 16 misses. The carry word then gains 2^16, the
partner's delta turns positive and its leaf clamps at the upper limit. No
run merged exactly 16 misses into a gathered partner.

``partnercount`` builds a 2-cube, holds the contexts with a frame of eight
splits, and sends 16, 17 and 18 rays that each miss two voxels of the
2-cube. A window trace of the faulty copy showed the partner's entry at
15, 16 and 17 misses, since the first ray's two updates take entries of
their own.

::

   partnercount alone:  BENCH FAIL: voxel x 5 y 0 z 0 reads 1994, expected -102 to -102 (check entry 26) (cycle 826, command 69, test partnercount)
   partners:            FAIL  test=partners           0.231 s  BENCH FAIL: voxel x 5 y 0 z 0 reads 1994, expected -102 to -102 (check entry 26) (cycle 826, command 69, test partners)
   drawn mutant 1:      BENCH FAIL: voxel x 5 y 0 z 0 reads 1994, expected -102 to -102 (check entry 26) (cycle 826, command 69, test partners)

Mutant 106, a pair bit written from an idle lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist inverts the select of one multiplexer, the one that writes
the pair bit of entries 1 and 13 (``pair_q[34]``). The bit is then loaded
in every cycle in which the younger lane does not write entry 13, with
"entry 1 is a sibling of the younger lane's voxel". An idle lane carries
payload zero, which names voxel (0, 0, 0) of subtree 0, so an entry 1 that
holds another voxel of that 2-cube is paired with whatever entry 13
holds, and the dispatch gathers the two. The partner's update then lands
in the wrong 2-cube. The fault also changes cycles: a copy in slice 0
alone fails the ``slices`` run (2,156 against 2,161 cycles), which the
drawn mutant passes because all slices change alike.

``pairorigin`` holds the contexts, then streams 17 hits on different
2-cubes into the window, with map cell (1, 0, 0) first, second or third.

::

   pairorigin alone:    BENCH FAIL: voxel x 1 y 0 z 0 reads 0000, expected an observed leaf (check entry 1) (cycle 424, command 32, test pairorigin)
   partners:            FAIL  test=partners           0.387 s  BENCH FAIL: voxel x 1 y 0 z 0 reads 0000, expected an observed leaf (check entry 49) (cycle 1720, command 137, test partners)
   drawn mutant 106:    BENCH FAIL: voxel x 1 y 0 z 0 reads 0000, expected an observed leaf (check entry 49) (cycle 1720, command 137, test partners)

Mutant 110, a stale pair bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist holds low the select that writes the pair bit of entries 4
and 14 (``pair_q[95]``) when the younger lane takes entry 14. The bit keeps
the value written when entry 4 was last taken. It is wrong only when entry
4 was taken while entry 14 held a sibling that then left without it, and
the younger lane takes entry 14 next, which needs entries 15 to 23 full
and two updates in one cycle. Sixty random floods of sibling updates into
slice 0 passed on the drawn mutant, and a trace of six of them on the
faulty copy showed the younger lane take entry 14 31 times, never with the
bit set.

``pairreuse`` reaches it: a frame of splits holds the contexts, a stream
of 23 hits fills the window with two voxels of one 2-cube (S' and S) in
entries 13 and 14, and the next frame's first hit, a third voxel of that
2-cube (Q), takes entry 4 when the first dispatch frees it. The dispatch of
S' gathers S and frees two entries at once, the top sends two updates in
one cycle, and the younger lane takes entry 14. The case was tuned with a
window trace. Of its three tries (3, 4 and 5 splits) only the one with 4
splits reaches that state, so it is sensitive to any change of the
window's timing.

::

   pairreuse alone:     BENCH FAIL: voxel x 4 y 17 z 1 reads 0000, expected an observed leaf (check entry 99) (cycle 1992, command 111, test pairreuse)
   partners:            FAIL  test=partners           1.230 s  BENCH FAIL: voxel x 4 y 17 z 1 reads 0000, expected an observed leaf (check entry 219) (cycle 5088, command 312, test partners)
   drawn mutant 110:    BENCH FAIL: voxel x 4 y 17 z 1 reads 0000, expected an observed leaf (check entry 219) (cycle 5088, command 312, test partners)

Mutant 103, the allocator's bank choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check names the fault after ``if (free_request)``, but the netlist's
multiplexer is the match of the idle state in the logic of
``next_bank_q``. The idle arm then acts in every state, so in the read
cycle after each refill the bank pointer advances a second time, and
refills take groups from banks 0 and 2 alone. No value changes, only the
bank conflicts. A first copy that never advanced the pointer gave 1,400
updates per kcycle and was not the drawn fault; the copy that advances it
twice gives the drawn mutant's 1,946 exactly.

The specification states a rate for the workload alone: 2,000 updates per
kcycle at 8 contexts. The slice's workload run is now held to that figure
(``+updates_floor=2000``), which release 1.1 meets at 2,230, 11.5% above.
The rate, its source and its margin are in the chapter Interface, section
Sustained update rate.

::

   copy, all slices:    FAIL  test=workload,updates_floor=2000    6.373 s  BENCH FAIL: throughput 1946 updates per kcycle is below the floor of 2000 (cycle 33549, command 972, test workload)
   drawn mutant 103:    BENCH FAIL: throughput 1946 updates per kcycle is below the floor of 2000 (cycle 33549, command 972, test workload)
   copy, slice 0:       FAIL  test=slices             0.744 s  BENCH FAIL: timing: group 0, burst 1 kept stat_idle low for 2161 cycles, burst 0 of the same traffic in another slice for 2200 (cycle 4420, command 38, test slices)

With the fault in slice 0 alone the workload gives 2,221 and passes, but
the existing ``slices`` and ``corners`` runs fail on their timed bursts.
The floor is a plusarg of an existing run and not a part of ``partners``,
which passes on both copies of this fault.

Mutant 22, an equivalent survivor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist's fault is the load condition of ``voxel_q`` of context 0
alone, the same fault as mutant 20 of r19 on one context. Context 0
loads the dispatched voxel in every idle cycle, and loads the same voxel
as before when the dispatch takes it. Every reader of ``voxel_q`` indexes
a busy context: the level-3 cache fill and the ports' octants take the
context of a returning descent read, which waits in its data state; the
bank arbiter takes requesting contexts; the split and prune engines take
contexts in their split and prune request states. A context turns idle
only after its last read has returned. The one index that can name an
idle context is the shared read's context, which is 0 when no context
waits, and then ``share_valid`` is low and the shared entry is not taken.

Copies with the fault in slice 0 and in all eight slices passed all twelve
runs. A signature of every slice's output ports in every cycle (valid,
data, credits, ready, idle and map full) was the same as on the real RTL
in all eight slices and all twelve runs. The mutant is equivalent and
stays a survivor, since sign-off's proof did not replace it.

Results at the slice
--------------------

=================  ==================  =====================================
Draw               r24                 with partners and the floor
=================  ==================  =====================================
all                28 of 30, 93.3%     29 of 30, 96.7% (estimate)
control            17 of 20, 85%       20 of 20, 100% (estimate)
=================  ==================  =====================================

The new figures are estimates: the five survivors were run alone on the
prebuilt bench of r24, and the whole mutant check was not run. The RTL is
unchanged, so the draw is the same, and no run was made weaker, so the 25
mutants that were caught stay caught.

With no mutant (``+signoff_mutant=150``) all twelve runs pass on the
prebuilt bench. ``signoff run signoff/omu_slice.toml --only design,bench``
passes:

::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 68 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow

The 54 s was measured with other builds running. Alone, with sign-off's
build of the bench, the twelve runs took 46.1 s, of which ``partners``
took 1.0 s (6,560 cycles) and ``corners`` 16.7 s. The eleven runs of r24
took 39.9 s in its sign-off, and 45.1 s on this machine now, so the list
was already at the 40 s mark and the new run adds about 2%.

Not done at the slice
---------------------

- The whole mutant check was not run, nor coverage, gatesim or the rest of
  sign-off.
- The top's run list does not hold ``partners``. It took the workload's
  floor later, in commit 71d96f3.
- ``pairorigin`` and ``pairreuse`` aim at the two pair bits that the draw
  named. The same faults on other pairs of entries need other placements,
  which were not searched, and ``pairreuse`` reaches its state in one try
  only.
- ``partnercount`` covers the count of 16 misses for the partner. The same
  kind of fault in other bits of the partner's terms was not analysed.
- The faulty copies, traces and searches were made in the build folder and
  are not kept in the project.
