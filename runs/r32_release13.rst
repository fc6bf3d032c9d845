r32: release 1.3, three faults mended and two timing checks restored
===================================================================

Release 1.2 applied merged updates wrongly to a value outside the clamp
limits, could put a ray's hit in a cell that the ray never enters, and
gave the clamp minimum where the clamp maximum was right when the minimum
lay above the maximum. Its flat timing left out the SRAMs' 10% derate, and
no mode timed ``scan_en``. Release 1.3 mends the three faults in the RTL
and the reference model, restores both checks, and is laid out once from
the new RTL.

One ``make -k signoff SIGNOFF_OPTIONS="-j 8 --record"`` on a clean
checkout of commit ba4928c, beside the lock, with an empty build folder,
rebuilt both levels from synthesis to GDS and ran both sign-offs, the scan
shift and reset checks, the self-test and the project's checks. It took 89
minutes. Both levels give SIGNOFF PASS. An earlier ``make all`` of the same
inputs in another checkout gave the same GDS at both levels, bit for bit
(slice 268598c9..., top 60991c7a...), which ``eco/base.sha256`` now holds.

::

   SIGNOFF PASS omu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS omu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks passed 8 of 8, their self-test 13 of 13, and the scan
shift of both levels (16 chains each) and the reset check passed.

The faults
----------

Each fault has a part of the corners run that fails on the RTL of release
1.2 and passes on release 1.3. The slice bench drives the link cases of
the first and third fault straight into one slice, and CI now runs it.

=====================  ==========================================  ============  ========
Check                  Input                                       Release 1.2   Release 1.3
=====================  ==========================================  ============  ========
narrowing part         V at +896, clamp maximum narrowed to +500,  -112          -214
                       eight misses on V in one frame
narrowing part         eight hits on an unknown voxel under a      110           170
                       clamp minimum of +100
slice bench            one lane of 4 misses on +896 under a        488           194
                       maximum of +500
slice bench            one lane of 3 hits on an unknown voxel      100           120
                       under a minimum of +100
inverted part          hit +37, miss -21, maximum -100, minimum    +100          -100
                       +100, a hit and then a miss
endcell part           (2860, 2560, 2688) to (2816, 2816, 2688)    hit in        hit in
                                                                   (10, 10, 10)  (11, 11, 10)
=====================  ==========================================  ============  ========

Merged updates. The update stage adds an entry's whole delta to the old
value and clamps once, which is exact only while the old value lies inside
the limits in force. The first mend added beside each of the ten update
adders a bound, a compare and a second adder for the value outside the
limits. It passed every bench, but cost 420 um2 at synthesis and put the
routed slice at 54% at global routing, against the 52% target with its
tolerance of 1%, so it was dropped. The mend in the release keeps one adder
and one clamp: the slice keeps the range of values that the map can hold
(0 and the limits of every configuration since the last reset or clear),
and while that range does not lie inside the limits in force, the window's
product register hands each entry's updates to the descent one at a time
and gathers none. It adds 21.8 um2 at synthesis, and the workload's
cycles are unchanged (19,142 cycles, 2,230 updates per kcycle), since the
default limits hold every value.

The walk's last cell. The traverser counted only the total of remaining
steps, so an axis whose crossings were used up could take a tie. Each
axis now counts its own crossings and leaves the choice when they are
used up, in the traverser, in the reference model and in the traverser
bench's own walk. The locked edges case, regenerated with this walk, and
the corners case's zsteps part change with it; every other case file
regenerates byte for byte.

The clamp order. Both adders tested the maximum first. A registered flag
of crossed limits now turns the minimum's case into the maximum.

The timing checks
-----------------

Flat timing reads the top's SDC, whose 5% derate covers every cell. Each
flat session now derates the 40 SRAMs by 10%, as the slices' SDCs do, and
stops unless it finds exactly 40 (the self-test case
``flat-timing-no-srams`` fails it). On release 1.2's layout the change left
the worst flat slack where it was, since the worst path does not touch an
SRAM, and took the worst path launched by an SRAM from +89.8 to +78.9 ps.

Both shift SDCs held ``scan_en`` high by case analysis. They now leave it
free at its 2.0 ns budget, so setup and hold from it into every scan
enable, clock gate test enable and SRAM chip enable are timed at 10 ns at
both levels and flat. Both levels' timing checks pass in shift mode
(slice shift setup +7.289 ns at the slow corner, top +5.893 ns). The flat
shift sessions give:

======  ======================  ==============  ===============  ==============
Corner  settle time, port to    setup slack     shortest delay   hold slack
        latest worst-path end
======  ======================  ==============  ===============  ==============
slow    1,922.7 ps              +5,895.4 ps     295.9 ps         +234.9 ps
fast    977.4 ps                +6,894.9 ps     153.1 ps         +121.2 ps
======  ======================  ==============  ===============  ==============

On release 1.2's layout the slow corner's settle time was 1,665.5 ps.

Figures
-------

===================================  ==================  ==================
Figure                               r30 (release 1.2)   r32 (release 1.3)
===================================  ==================  ==================
slice setup / hold                   +69.3 / +11.6 ps    +64.2 / +13.1 ps
top setup / hold                     +46.1 / +14.5 ps    +81.6 / +23.1 ps
flat setup / hold                    +51.1 / +13.0 ps    +54.7 / +13.4 ps
flat insertion delay / skew          578.5 / 69.5 ps     590.8 / 86.9 ps
clock to the slice pins              362.3 to 383.6 ps   369.2 to 393.7 ps
inside a slice, latest sink          194.9 ps            197.0 ps
worst slew, slice / top              276.9 / 277.1 ps    218.6 / 282.5 ps
synthesis cells, slice / top         41,388 / 28,969     41,584 / 29,477
placed cells, slice / top            48,968 / 46,540     48,277 / 48,012
slice utilization                    52.40%              52.36%
SLVT share, slice / top / all        4.31 / 2.10 / 4.08  2.84 / 3.42 / 2.90
static drop, slice / top / both      0.454 / 1.205 /     0.454 / 1.204 /
                                     1.614%              1.612%
power, slice / top                   29.5 / 243.6 mW     29.5 / 243.4 mW
coverage, slice                      99.0 / 98.1%        99.0 / 98.0%
coverage, top                        99.3 / 98.5%        99.3 / 98.4%
mutants, slice (all / control)       96.7 / 100%         96.7 / 100%
mutants, top (all / control)         86.7 / 80%          90.0 / 80%
throughput                           2,230 per kcycle    2,230 per kcycle
widest channel                       11.824 um           11.824 um
===================================  ==================  ==================

The mutant survivors of the top's draw are 9, 15 and 19, the same faults
in unchanged logic as release 1.1's top 9, 14 and 18, and the slice's is
23, a context's voxel load in idle cycles, the fault of release 1.1's slice
22. The chapter Design review argues those equivalent. The top's control
draw keeps 92, 94, 95 and 98, as before, not analysed.

Open and unchecked
------------------

* The clock margins are thinner than in release 1.2: the slice pins are
  reached at up to 393.7 of 400 ps, the inside part takes 197.0 of 200 ps,
  the insertion delay is 590.8 of 600 ps and the skew 86.9 of 100 ps. The
  cause, beyond the new placement of both levels, was not traced.
* The rate of the one-at-a-time hand-over, after a configuration that
  narrows the limits, was not measured.
* The slice bench sends lanes with no hit and no miss, which the link
  never carries. Such a lane clamps its leaf once, as in release 1.2,
  and no check covers it under narrowed limits.
* No ECO trial was run on release 1.3's base. The patches of
  ``eco/trial/`` name cells of release 1.2's base.
