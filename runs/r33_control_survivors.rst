Surviving mutants of release 1.3's control draw
===============================================

The top's mutant check in the sign-off of r32 passed both bars, but its
control draw kept four survivors (92, 94, 95 and 98, 16 of 20). Each was
read in the RTL, written by hand into a copy of the RTL outside the
repository, and run in the top-level bench. The copies of the slice
faults act only in the instance that the check names (an instance-path
test at elaboration). The drawn mutants were run in the mutant bench that
r32's check built (``+signoff_mutant=N``), from the checkout's root so
that it reads the new cases.

Two survivors change a port and are now caught by new parts of the
corners run. The other two change no port in any reachable state. That
finding rests on reading the RTL and on monitors over all twelve runs,
not on a proof.

=======  ==================================================  ============================
Mutant   Fault                                               Result
=======  ==================================================  ============================
92       slice 1: the younger lane's pair write of window    caught by pairhigh
         entries 7 and 19 never taken when it writes 19
94       slice 4: a context loads its uniform flag from a    equivalent, stays
         leaf-write result in every state, not only in its
         update state
95       slice 3, root port: a prune never loads the write   equivalent, stays
         buffer
98       crossbar: slice 7's second-update term takes        caught by fourslices
         traverser 1 as being in slice 7
=======  ==================================================  ============================

Mutant 98, the crossbar's second update
---------------------------------------

The netlist holds at 1 the compare ``target[j] == 3'(s)`` of slice 7 for
traversers 0 and 1 in the term that says a second voxel asks for the
slice. When traverser 0 updates slice 7 and traverser 1 updates another
voxel in any other slice, slice 7's queue takes a second entry while its
queue has room for two. No leader of slice 7 has exactly one leader ahead,
so the entry is zero: local voxel 0 of subtree 0, map cell (32, 32, 32),
with no hit and no miss. The slice applies it, clamps the leaf and sets
its observed flag, so the voxel reads ``4000`` where it must read
unknown. The mutant passed every run of r32, so none of them read that
voxel as unknown after the fault acted. How often the runs met the
condition was not counted.

The part ``fourslices`` sends eight rounds of one 16-voxel ray into
every slice, two cycles apart. Each traverser takes two rays of a round,
so the four traversers walk in four different slices at once, and the
rounds turn the slices over the rays. Then voxel 0 of every slice and
the rays' last cells are read. A trace of the crossbar's inputs showed
each of traversers 0 to 2 updating every slice while every higher one
updated another slice, with room for two in the first one's queue, so
the part covers the same fault for any slice and any pair of traversers.

A first version sent each traverser a long ray and a hit two cycles
apart, as zsteps does with its far longer rays. The hit went to the next
traverser instead, traverser 3 stayed idle, and a copy with the fault in
slice 2 for traversers 1 and 3 passed it. The committed version fails on
that copy as well.

::

   part alone, copy and mutant 98:  BENCH FAIL: voxel x 32 y 32 z 32 reads 4000, expected unobserved 0000 (check entry 8) (cycle 533, command 89, test fourslices)
   corners, copy:                   BENCH FAIL: voxel x 32 y 32 z 32 reads 4000, expected unobserved 0000 (check entry 13319) (cycle 154457, command 10090, test corners)
   corners, mutant 98:              BENCH FAIL: voxel x 32 y 32 z 32 reads 4000, expected unobserved 0000 (check entry 13319) (cycle 154457, command 10090, test corners)
   corners, slice 2, traversers 1 and 3, copy:
                                    BENCH FAIL: voxel x 0 y 32 z 0 reads 4000, expected unobserved 0000 (check entry 13314) (cycle 154452, command 10090, test corners)

Mutant 92, a stale pair bit high in the window
----------------------------------------------

This is the fault of the slice's mutant 110 of release 1.1 on another
pair of entries and in slice 1. The pair bit of entries 7 and 19 keeps its
old value when the younger lane writes entry 19. It is wrong only when
entry 7 was taken while entry 19 held a sibling that then left without
it, and the younger lane takes entry 19 next, while entry 7 still waits.
The lane takes the highest free entry, so entries 20 to 23 must be full,
and two updates must arrive together.

``pairhigh`` is pairreuse moved to slice 1. A trace of slice 1's window
on the faulty copy placed its voxels: a hold frame of 7 splits makes the
next frame's first hit (Q) take entry 7, S sits in entry 19, and its
sibling S' in the entry that the first dispatch after the stall takes.
Dispatching S' gathers S and frees both entries with no other entry free,
the two returned credits bring two updates in one cycle, and the younger
lane writes entry 19 while Q waits. The stale bit then gathers that update
into Q's 2-cube, and its own voxel stays unknown. With S' beside S, or
with 6 or 8 splits, another entry was free when the two updates arrived.
With 7 splits, S' in entry 16 or 17 reaches the state and S' in 15 or 18
does not, so the part holds both tries.

::

   each try alone, copy and mutant 92:  BENCH FAIL: voxel x 36 y 17 z 1 reads 0000, expected an observed leaf (check entry 34) (cycle 915, command 59, test reuse92)
                                        BENCH FAIL: voxel x 40 y 17 z 1 reads 0000, expected an observed leaf (check entry 35) (cycle 930, command 59, test reuse92)
   corners, copy:                       BENCH FAIL: voxel x 36 y 17 z 1 reads 0000, expected an observed leaf (check entry 13361) (cycle 155375, command 10149, test corners)
   corners, mutant 92:                  BENCH FAIL: voxel x 36 y 17 z 1 reads 0000, expected an observed leaf (check entry 13361) (cycle 155375, command 10149, test corners)

The part's state depends on the window's timing, as pairreuse's does, and
a change of the dispatch or credit timing can move it off the fault.

Mutant 95, a prune on the root port
-----------------------------------

The fault holds ``~prune_blocked`` at 0 in the update stage of slice 3's
root port (port 4), so a prune there would never be written. A prune only
frees a group of single voxels, so it rewrites an entry of a level-3
group, which is a bank word. The prune engine reads its parent as
``{1'b0, parent}``, bit 10 of the group always 0, and a port's arbiter
grants a prune read only when bits 10:8 of the group name that port. Port
4 therefore never tags a read for the prune engine, and its update stage
never holds a prune. The whole prune branch of the root port's update
stage is unreachable, so no port can see the fault.

A monitor in every slice's update stages, on a copy with the fault in
slice 3, counted the prunes that reach an update stage over the twelve
runs: 1,278, on ports 0 to 3 alone (215, 400, 227 and 436), 58 of them
blocked by a context, none on a root port. Every run passed.

Mutant 94, the uniform flag of a context
----------------------------------------

The netlist holds at 1 the match of the update state in the logic of one
context's ``uniform_q`` in slice 4, so the flag loads from a leaf-write
result in any state. A copy with the fault in every context of slice 4
was run. A result for context c comes from the update stage, which takes
a descent read under the terms that move the context from its data state
to its update state: not cancelled, no conflict, not a pointer, the delta
ready. The result arrives in the next cycle, while the context waits in
its update state for it, and the context has one read in flight. Only the
write state reads the flag, and it is entered from the update state with
the flag just loaded. No port can see the fault.

A monitor in every context of every slice looked for a result outside
the update state over the twelve runs and found none. In slice 4 alone
the contexts took 10,113 results, 5,886 of them leaf writes, and the
contexts of all eight slices 94,857. Every run passed.

Results
-------

=============================================  ===================  ===================
Run                                            Before (ed3a522)     After (2f066fa)
=============================================  ===================  ===================
corners on the design                          153,968 cycles,      156,873 cycles,
                                               14.0 s, passes       14.1 s, passes
mutant 92 on the mutant bench, corners         passes (survives)    fails (caught)
mutant 98 on the mutant bench, corners         passes (survives)    fails (caught)
no mutant (150) on the mutant bench, corners   passes               passes
copies with faults 94 and 95, all twelve runs  pass                 pass
=============================================  ===================  ===================

Fourslices adds 566 cycles and pairhigh 2,339. The top's coverage and
mutant checks (``make mutants-top``) at c956bb8, whose bench and RTL are
those of 2f066fa, give 18 of 20 (90%) for the control draw, with 94 and 95
left, and 27 of 30 (90%) for the whole draw, unchanged, since neither
mutant is in it; coverage stays at 99.3% of lines and 98.4% of branches.

::

   PASS  coverage     3 of 3 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 1233 s
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The design, bench and lock checks of both levels pass at 2f066fa:

::

   make design-top:    PASS  bench        15 of 15 items passed, 53 s
                               note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   make design-slice:  PASS  bench        15 of 15 items passed, 53 s
   make lock:          LOCK PASS

The twelve runs took 42 s at 66b1b94 and 44 s at 2f066fa, with another
sign-off on the machine, against 42 s for one level in r32. Corners alone
takes 14.1 s against 14.0 s before. The unit benches pass at 66b1b94,
whose RTL and unit benches are those of 2f066fa (``make unit-slice``: 5
passed, 0 failed; ``make unit-top``: PASS, ten runs).

Not done
--------

- The rest of sign-off was not run on these commits, which change only the
  corners case, its generator and documents.
- Mutants 94 and 95 stay survivors, since sign-off's proof did not close
  them. Their findings rest on the RTL and the monitors, not on a proof.
- Fourslices covers the second-update term by the trace of one run. A
  change of the ray setup's timing can move the traversers' rays apart.
- Pairhigh aims at entries 7 and 19 of slice 1. Other pairs need other
  placements, which were not searched.
- The copies, monitors and traces are not kept in the project.
