# Aquamarine-OMU

Aquamarine-OMU is the octree occupancy mapping unit of a drone and robot navigation SoC. It takes depth rays on a 128-bit stream, traverses them with four 3D DDA units, and keeps a 128 x 128 x 128 voxel log-odds map in eight hardened octree slices, which the planner reads through a 64-bit query port. It is built in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level `omu_top` with eight copies of the slice `omu_slice`.

![Routed layout of omu_top with its eight slices, drawn by make picture-top](doc/layout.png)

The routed slice, drawn by `make picture-slice`, is in [doc/layout_slice.png](doc/layout_slice.png).

## Status

Release 1.3 is signed off at both levels. It mends three faults of release 1.2: merged updates of a value outside the clamp limits, a ray's hit put in a cell that the ray never enters, and the clamp order when the clamp minimum lies above the clamp maximum. It also restores two timing checks that were weaker than the documents said: flat timing now carries the SRAMs' 10% derate, and the shift mode times `scan_en` from its 2.0 ns budget at both levels and flat. The design was laid out once from the new RTL, with the outline and spare modules of release 1.2. One `make signoff SIGNOFF_OPTIONS="-j 8 --record"` from a clean checkout of commit ba4928c gave SIGNOFF PASS for `omu_slice` (28 checks) and `omu_top` (29 checks), the project's checks 8 of 8 and their self-test 13 of 13, and recorded the figures (r32, `runs/r32_release13.rst`). In the same checkout at commit 0ceb4c4, whose layout inputs are those of ba4928c, `make signoff SIGNOFF_OPTIONS="-j 8 --release"` gave SIGNOFF PASS with the release bars for `omu_slice` (29 checks) and `omu_top` (30 checks), and `make handoff` wrote all 22 views and read each one back (r34, `runs/r34_release13_signed_off.rst`). From an empty build on another machine, `make signoff SIGNOFF_OPTIONS="-j 8 --record"` at commit 9cc62a1 rebuilt both levels to the same GDS, bit for bit, and gave SIGNOFF PASS at both levels with r32's figures (r35, `runs/r35_release13_new_machine.rst`). From an empty build at commit 8ffbca5, which adds the bench changes of r36, `make signoff SIGNOFF_OPTIONS="-j 8 --release"` again gave the same GDS and SIGNOFF PASS with the release bars at both levels (29 and 30 checks, record checks passing), and `make handoff` wrote and read back all 22 views, its manifest naming 8ffbca5, not dirty (r39, `runs/r39_release13_bars_empty_build.rst`). `eco/base.sha256` holds both levels' GDS checksums of release 1.3 (`make base-record` writes them), and `make base-check` compares a build with them. The spare modules are marked in [doc/layout_spares.png](doc/layout_spares.png) and [doc/layout_slice_spares.png](doc/layout_slice_spares.png).

Each fault has a part of the corners run (narrowing, inverted, endcell) that fails on release 1.2's RTL and passes on release 1.3, and the slice bench, which CI now runs, checks lanes with values outside the limits and crossed limits at one slice. The slice applies merged counts with one clamp only while every value that the map can hold lies inside the limits in force; otherwise it hands its updates to the descent one at a time (`doc/interface.rst`, Updates inside a slice).

The metal-only ECO stage (`make eco-metal-slice`, `make eco-metal-top`, `doc/flow.rst`) was tried on a copy of release 1.3's base with patches that leave the function as it is and put a spare flop into a scan chain at each level (r38, `runs/r38_eco_trial_release13.rst`). Both results gave SIGNOFF PASS with the frozen check (no cell added, removed, resized or moved, 8 nets rerouted at each level), and flat timing, the clock split and the scan shift passed as on the base. The trial's patches in `eco/trial/` name cells of release 1.3's base; release 1.3 needs no ECO. Release 1.2's trial (r31) runs at commit 1de3c5a. Release 1.2 stays rebuildable from commit 40210a7 and release 1.1 from commit fcfc453.

Nothing of release 1.3 is open: `signoff/pending` holds no row, and every check of both levels' runs passes.

Weaknesses that pass but are thin, estimated or unchecked:

* The clock margins are thinner than in release 1.2: the slice pins are reached at up to 393.7 ps against the plan's 400 ps, the slice's tree takes 197.0 ps against 200 ps, the insertion delay is 590.8 ps against 600 ps and the skew 86.9 ps against 100 ps (r32). Run r37 traces them: the latest slice pin is 10.1 ps later, and on the way to slice 0, 9.9 of its 11.3 ps are the spine's wires, which the router jogged onto M7 more often beside the top's new placement (the variation of up to 15 ps between routings that r16 found); the slice's rebuilt tree is 2.1 ps later at its latest sink; and a link station register is clocked 5.2 ps earlier, which widens the skew. No layout change was made for them.
* Synthesis leaves the slice 96 ps short on window paths that placement repairs. The routed slice keeps +64.2 ps of setup (r32).
* The SRAMs have typical views only, so their paths, power and drop are estimates.
* Six mutants survive, all shown to change no port by reading the RTL and by monitors over every bench run, not by a proof: of the whole draws, in the top a share compare in slice 4, slice 3's ready flag in its first response station and a prune engine's context bit in slice 1 (r26, the same faults in r32), and in the slice a context's voxel load in idle cycles; of the top's control draw, a context's uniform flag and a root port's prune write (r33). The control draw's other two survivors of r32 are caught by the fourslices and pairhigh parts of the corners run, which came after r34's release runs (r33); r39's whole sign-off with the release bars ran with them and gave the same mutant figures.
* After a configuration that narrows the clamp limits, the one-at-a-time hand-over gives 1,614 updates per kcycle on the workload's frames, 72% of the listed run, and no run holds that rate to a bound (r36, `make handover-rate`).
* The workload run's margin over the throughput floor depends on when its frames start: one more packet ahead of them gives 2,174 to 2,201 per kcycle, 8.7% to 10% above the floor rather than 11.5% (r36).
* The slice bench sends lanes with no hit and no miss, which the link never carries. Under narrowed limits it checks that their credits come back and that the real updates beside them read as applied one by one, and it prints, without a check, what such a lane does to its own voxel, which the documents leave undefined (r36). Under the default limits the bench holds such a lane to marking its voxel observed.
* The pairreuse part of the partners run reaches the pair table's stale bit in one of its three tries only, and the pairhigh part of the corners run only at entries 7 and 19 of slice 1, so a change of the window's timing can lose them (r26, r33).
* The bench's twelve runs take about 54 s in all at the top, over the 40 s that sign-off asks for, which makes gatesim and mutants slow (r32).
* A top run of the drop check alone, with no passing whole slice run in the build folder, counts the slices at 0 mW without a note (r16). Whole runs are not affected.
* The ECO trial's scan insertion depends on a chain link that runs straight from one flop to the next near the spare module. Near release 1.3's module m14 several do; in release 1.2 none did, since each ran through a hold cell, which a metal-only fix cannot add (r31, r38).

## Targets

Figures name their run in `runs/` and the commit of the layout that gave them. The SRAMs have typical views only, so their paths and power are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns), one domain | slice +64.2 ps setup and +13.1 ps hold; top +81.6 ps setup and +23.1 ps hold, at sign-off over every mode and corner | r32 ba4928c |
| Flat timing of both levels | no negative slack | setup +54.7 ps and hold +13.4 ps at worst, over every mode and corner, with the SRAMs' 10% derate | r32 ba4928c |
| `scan_en` in shift mode | 2.0 ns budget, 10 ns period | settles 1,922.7 ps after the port at the slow corner; setup +5,895.4 ps, hold +121.2 ps at worst, flat | r32 ba4928c |
| Clock uncertainty | 35 ps setup, 8 ps hold | applied in the constraints of both modes | |
| Insertion delay, flat over both levels | at most 600 ps | 590.8 ps | r32 ba4928c |
| Clock skew, flat | at most 100 ps | 86.9 ps | r32 ba4928c |
| Plan's clock split | 400 ps to a slice pin, 200 ps inside | 369.2 to 393.7 ps to the pins, 197.0 ps inside | r32 ba4928c |
| Ray input delay | 470 ps | met at the top's sign-off | r32 ba4928c |
| Query input and output delay | 590 ps in, 640 ps out | met at the top's sign-off | r32 ba4928c |
| Bus latency, each way, every slice | 4 cycles | 4 cycles in the link bench, every slice | r32 ba4928c |
| Slice utilization | 52% | 52.36% with the spares | r32 ba4928c |
| Die area goals | slice at most 24,660 um2, die at most 243,110 um2 | 24,604 um2 (180 x 136.69 um) and 242,662 um2 (828 x 293.07 um), pass | r32 ba4928c |
| Channels between partitions | at most 12 um | 11.82 um widest | r32 ba4928c |
| SLVT share of cells | at most 35% | 2.84% slice, 3.42% top, 2.90% in all | r32 ba4928c |
| Static IR drop per rail | 2.5%, split 1.75% top and 0.75% slice | slice 0.454% and top 1.204% on the worst rail, fed at the bump array; 1.612% over both levels | r32 ba4928c |
| Slew | 320 ps | slice 218.6 ps, top 282.5 ps at worst | r32 ba4928c |
| Size | about 44,000 cells a slice, 30,000 in the top (sign-off's planned counts) | 41,584 a slice and 29,477 in the top at synthesis | r32 ba4928c |
| Throughput at 8 descent contexts | 2.0 voxel updates per cycle (2,000 per kcycle) | 2,230 per kcycle in the workload run, passes; 2,174 with the frames one packet later | r32 ba4928c, r36 9d8c96e |
| Mutants caught | 85% of all, 70% in control logic | slice 96.7% and 100%; top 90.0% and 90.0% with the corners parts of r33 (80% in r32) | r39 8ffbca5, r33 c956bb8 |
| Spare modules | every standard cell within 25 um of a module (top: logic column), one in each station region | slice 24 modules, worst 20.00 um; top 32, worst 22.00 um, 16 of 16 stations | r32 ba4928c |
| Metal-only ECO trial | a function-neutral patch of both levels, signed off with a frozen check | on release 1.3's base: SIGNOFF PASS at both levels (slice +64.2/+13.1 ps, top +80.4/+22.4 ps); frozen: no cell added, removed, resized or moved, 8 nets rerouted at each level; flat timing and clock split as the base's; a spare flop in a scan chain at each level | r38 8ffbca5 |
| Coverage | 90% of lines and branches | slice 99.0% and 98.0%; top 99.3% and 98.4% | r32 ba4928c |

## RTL freeze

The RTL of release 1.3 is that of commit c90cb40, the last commit that changed `rtl/`. It moved from df57c06 (releases 1.1 and 1.2) to mend the three faults that the new parts of the corners run show on release 1.2 (r32): the traverser counts each axis's crossings, the update stage clamps the maximum last, and the slice hands merged updates over one at a time while a value outside the clamp limits can be in the map. df57c06 moved from 4d26ebb (release 1.0) for the throughput goal, which release 1.0 missed at 1,598 updates per kcycle (`runs/r20_release11_ceilings.rst`, `runs/r22_gather_and_queues.rst`). A later RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.3 is the layout of commit ba4928c: the RTL of c90cb40 with the outline and spare modules of release 1.2, signed off at both levels by the clean `make signoff` of r32. The release runs of r34 at 0ceb4c4 gave SIGNOFF PASS with the release bars, and `make handoff` from that commit writes all 22 views and reads each one back. From an empty build, commit 8ffbca5 rebuilds the same GDS and passes the release bars and the hand-off too (r39). `doc/release.rst` lists the views and how to rebuild them. Release 1.2 stays the layout of commit 1f0fe2d, rebuilt bit for bit by 40210a7 (r29, r30), release 1.1 that of commit fcfc453 (r27), and release 1.0 that of commit 53f1311 (r17, r18).

## Tools

Sign-off is the machine's `signoff` command, configured in `signoff/`. The design also needs a synthesis tool, a place-and-route tool, a simulator and an equivalence checker. `tools/README.rst` names them, gives their versions and says which one runs each step.

## Build and test

Run these from the repository's root.

| Command | What it does |
| --- | --- |
| `make` | builds both levels and their hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs sign-off and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures) |
| `make base-check` | compares both levels' GDS with the release's checksums in `eco/base.sha256` |
| `make eco-metal-slice ECO=NAME`, `make eco-metal-top ECO=NAME` | applies the patch in `eco/NAME/` to the base database as a metal-only ECO; `make eco-metal-checks ECO=NAME` times it flat and shifts its chains (`doc/flow.rst`) |
| `make handoff` | builds the hand-off views of both levels, reads each one back and writes a manifest (`doc/release.rst`) |
| `make checks` | runs the project's checks of the targets between the levels on the routed views (`doc/checks.rst`) |
| `make ci` | runs the checks that `.ci/run` runs on every landing |
| `make bench`, `make unit-slice`, `make unit-top` | runs the top-level testbench's twelve runs, and the slice and top unit benches |
| `make handover-rate` | measures the update rate of the one-at-a-time hand-over on the workload's frames, beside the listed workload run (r36) |
| `make model` | runs the Murphi models of the link and the slice pipeline, outside CI |

Built files go to `build/`, which is never committed.

## Contents

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface, bus plan, port budgets, integration notes, design review |
| `rtl/common/`, `rtl/top/`, `rtl/slice/` | SystemVerilog of the shared package and wrappers, the top and the slice |
| `tb/` | top-level testbench, link bench, macro models and unit tests |
| `model/` | Python reference model |
| `tests/cases/` | test cases written by the reference model, and the failing inputs of the project's checks |
| `tests/fixtures/` | test inputs taken from elsewhere |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `designs/` | design descriptions for sign-off |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | bench, latency, scan, floorplan and flat checks, and the bump feed points |
| `eco/` | the base's GDS checksums and the metal-only patches, each in a folder of its own |
| `signoff/` | sign-off configurations of each level and of its ECO result, the specification's limits and the pending list |
| `runs/` | table of runs, a record of each run that decided something, sign-off report excerpts and the recorded sign-off figures |
| `tools/` | tool settings and versions |
