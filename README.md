# Aquamarine-OMU

Aquamarine-OMU is the octree occupancy mapping unit of a drone and robot navigation SoC. It takes depth rays on a 128-bit stream, traverses them with four 3D DDA units, and keeps a 128 x 128 x 128 voxel log-odds map in eight hardened octree slices, which the planner reads through a 64-bit query port. It is built in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level `omu_top` with eight copies of the slice `omu_slice`.

![Routed layout of omu_top with its eight slices, drawn by make picture-top](doc/layout.png)

The routed slice, drawn by `make picture-slice`, is in [doc/layout_slice.png](doc/layout_slice.png).

## Status

The design is not signed off. Release 1.1 adds a gather of two updates of one leaf group in each slice and a queue of updates for each slice in the top, and meets the throughput goal at 2,230 voxel updates per kcycle against 2,000. Both levels are built at full size from a clean checkout by one `make signoff` run (r24, layout of commit a27f023). The slice's sign-off ends in SIGNOFF OPEN on its die-area goal alone. The top's ends in SIGNOFF FAIL on its mutant check and one scan-enable slew, with its die-area goal open. The project's own checks pass, 7 of 7. The slew is fixed by the ECO of commit 8613610, and the release runs on that layout are in r25 (see Release).

Open items, with their figures and causes in `signoff/pending`:

* Die area. At the specification's 52% utilization the slice with the gather needs 180 x 136.69 um (24,604 um2, 52.04% in r24), and the top follows by script at 828 x 293.07 um (242,662 um2). Both are over the die-area goals of 21,900 and 217,500 um2, which were set for release 1.0's outline, and both goals stand in `signoff/pending` with the new outline. The goals move to that outline once the specification's lock is updated, after which one more whole run closes the item.
* Top mutants. The bench catches 25 of 30 drawn mutants (83.3%, against 85%), and 16 of 20 in control logic (80%, against 70%). Two survivors change only cycles, one is a ready bit that every slice raises in the same cycle, one is a traverser's step flag and one a prune engine's context bit in slice 1, for which the new everyslice part of the corners run did not find a catching case (r24).

Weaknesses that pass but are thin or estimated:

* The slice's clock tree reaches its latest register at 193.1 ps against the plan's 200 ps, and the slice pins at up to 373.6 ps against 400 ps (r24). The spine's delay moved by up to 15 ps between routings of one design (r16).
* Synthesis leaves the slice 47 to 89 ps short on paths that placement repairs. The routed slice keeps +57.8 ps of setup (r24).
* The SRAMs have typical views only, so their paths, power and drop are estimates.
* The slice's five surviving mutants (93.3%, passing) have no catching case: a bit of the partner's miss terms, an intake condition in the contexts, the allocator's bank choice and two write conditions of the gather's pair table (r24). Slice mutant 92 of release 1.0, bank 0's leaf wait, is now caught by the bankquery part of the corners run on a faulty copy; the sign-off draws other mutants since the RTL changed.
* The seven new bench runs share one case, corners, because the sign-off bench takes at most twelve runs. Their faults were seen to fail each part as a case of its own, not the joined case.
* A top run of the drop check alone, with no passing whole slice run in the build folder, counts the slices at 0 mW without a note (r16). Whole runs are not affected.

## Targets

Figures name their run in `runs/` and the commit of the layout that gave them. The SRAMs have typical views only, so their paths and power are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns), one domain | slice +57.8 ps setup and +12.9 ps hold; top +90.9 ps setup and +16.3 ps hold, at sign-off over every mode and corner | r24 a27f023 |
| Flat timing of both levels | no negative slack | setup +43.1 ps and hold +13.0 ps at worst, over every mode and corner | r24 a27f023 |
| Clock uncertainty | 35 ps setup, 8 ps hold | applied in the constraints of both modes | |
| Insertion delay, flat over both levels | at most 600 ps | 566.7 ps | r24 a27f023 |
| Clock skew, flat | at most 100 ps | 77.4 ps | r24 a27f023 |
| Plan's clock split | 400 ps to a slice pin, 200 ps inside | 355.3 to 373.6 ps to the pins, 193.1 ps inside | r24 a27f023 |
| Ray input delay | 470 ps | met at the top's sign-off | r24 a27f023 |
| Query input and output delay | 590 ps in, 640 ps out | met at the top's sign-off | r24 a27f023 |
| Bus latency, each way, every slice | 4 cycles | 4 cycles in the link bench, every slice | r24 a27f023 |
| Slice utilization | 52% | 52.04% | r24 a27f023 |
| Die area goals | slice at most 21,900 um2, die at most 217,500 um2 | 24,604 um2 (180 x 136.69 um) and 242,662 um2 (828 x 293.07 um), open | r24 a27f023 |
| Channels between partitions | at most 12 um | 11.82 um widest | r24 a27f023 |
| SLVT share of cells | at most 35% | 2.90% slice, 4.30% top, 3.05% in all | r24 a27f023 |
| Static IR drop per rail | 2.5%, split 1.75% top and 0.75% slice | slice 0.454% and top 1.205% on the worst rail, fed at the bump array; 1.613% over both levels | r24 a27f023 |
| Slew | 320 ps | top one pin at 327.3 ps, fails (r24); met after the ECO fix (r25) | r24 a27f023, r25 |
| Size | about 44,000 cells a slice, 30,000 in the top (sign-off's planned counts) | 41,388 a slice and 28,969 in the top at synthesis | r24 |
| Throughput at 8 descent contexts | 2.0 voxel updates per cycle (2,000 per kcycle) | 2,230 per kcycle in the workload run, passes | r24 |
| Mutants caught | 85% of all, 70% in control logic | slice 93.3% and 85%; top 83.3% (fails, pending) and 80% | r24 |
| Coverage | 90% of lines and branches | slice 98.8% and 97.3%; top 99.3% and 98.4% | r24 |

## RTL freeze

The RTL is frozen at commit df57c06, the last commit that changed `rtl/`, which every run from r24 on reads. It moved from 4d26ebb (release 1.0) for the throughput goal, which release 1.0 missed at 1,598 updates per kcycle: the measured ceilings of `runs/r20_release11_ceilings.rst` called for a gather of two updates of one leaf group in the slice, and queues for each slice in the top (`runs/r22_gather_and_queues.rst`). A later RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.1 is the layout of commit 8613610: the RTL of df57c06 with the slice at 180 x 136.69 um and the die at 828 x 293.07 um. The clean `make signoff` of commit a27f023 (r24) gives the figures above; commit 8613610 then fixes the one slew miss in the top's ECO. With the release bars the slice gives SIGNOFF FAIL on its open die-area goal alone, and `make handoff` builds and reads back all 22 views (r25). The top's release run was not made (r25). `doc/release.rst` lists the views and how to rebuild them. Release 1.0 stays the layout of commit 53f1311 (r17, r18).

## Tools

Sign-off is the machine's `signoff` command, configured in `signoff/`. The design also needs a synthesis tool, a place-and-route tool, a simulator and an equivalence checker. `tools/README.rst` names them, gives their versions and says which one runs each step.

## Build and test

Run these from the repository's root.

| Command | What it does |
| --- | --- |
| `make` | builds both levels and their hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs sign-off and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures) |
| `make handoff` | builds the hand-off views of both levels, reads each one back and writes a manifest (`doc/release.rst`) |
| `make checks` | runs the project's checks of the targets between the levels on the routed views (`doc/checks.rst`) |
| `make ci` | runs the checks that `.ci/run` runs on every landing |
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
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | table of runs, a record of each run that decided something, sign-off report excerpts and the recorded sign-off figures |
| `tools/` | tool settings and versions |
