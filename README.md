# Aquamarine-OMU

Aquamarine-OMU is the octree occupancy mapping unit of a drone and robot navigation SoC. It takes depth rays on a 128-bit stream, traverses them with four 3D DDA units, and keeps a 128 x 128 x 128 voxel log-odds map in eight hardened octree slices, which the planner reads through a 64-bit query port. It is built in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level `omu_top` with eight copies of the slice `omu_slice`.

![Routed layout of omu_top with its eight slices, drawn by make picture-top](doc/layout.png)

The routed slice, drawn by `make picture-slice`, is in [doc/layout_slice.png](doc/layout_slice.png).

## Status

The design is not signed off. Both levels are built at full size from a clean checkout by one `make signoff` run (r17, layout of commit 53f1311, release 1.0). The slice's sign-off ends in SIGNOFF PASS. The top's ends in SIGNOFF OPEN: every check passes except the throughput goal, which stands in `signoff/pending`. The project's own checks pass, 7 of 7. Whole runs of both levels on the same layout with the bench's new runs (r19, commits cf8a17c and ab86701) give the same verdicts.

Open item, with its figure and cause in `signoff/pending`:

* Throughput. The sustained workload gives 1,598 voxel updates per kcycle at 8 descent contexts, against the specification's 2,000. This was the third attempt. The busiest slice (slice 2, 23% of the updates) absorbs at most 744 a kcycle when fed without limit, where 2,000 needs about 950, because its window is full 97% of the time and a third of the updates handed to a context meet another active context on the same leaf group (r11).
* Die area. The flow now builds the slice at 52% utilization, 180 x 123.46 um, where its routed cells, taps and SRAMs fill 52.19% (r21), and the top follows by script at 828 x 266.61 um. Both are over the specification's die-area goals of 21,900 and 217,500 um2, which were set for the outline of release 1.0, and both goals stand in `signoff/pending` with the new outline. The figures in the targets table below are still those of release 1.0.

Weaknesses that pass but are thin or estimated:

* The top's spine is routed at minimum width, and its delay to the slice pins moved by up to 15 ps between routings of the same design (r16). The pins keep 27.6 ps in hand under 400 ps in release 1.0, and 18.3 ps on the outline of r21.
* The SRAMs have typical views only, so their paths, power and drop are estimates.
* Six of the top's mutants survive. Each was read against the RTL and the bench and cannot reach a port (r19). A seventh, a race between a prune and a descent, now fails the prunerace run (r19). Three of the slice's mutants survive (r19). The idle context's voxel reload cannot reach a port. The share compare of `share_hit_q` changes only a slice's cycles and is caught by no bench run yet. Bank 0's leaf wait in the update stage loses a leaf's write when a query follows a cycle later. The bankquery run now fails on a copy of the RTL with that wait held at 0 in any one bank, but the sign-off's mutant check has not run with it yet, so both stand as misses of the bench until it does.
* A top run of the drop check alone, with no passing whole slice run in the build folder, counts the slices at 0 mW without a note (r16). `make signoff` runs the slice first, so the whole runs are not affected.

## Targets

Figures name their run in `runs/` and the commit of the layout that gave them. The SRAMs have typical views only, so their paths and power are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns), one domain | slice +40.7 ps setup and +13.3 ps hold; top +117.9 ps setup and +14.9 ps hold, at sign-off over every mode and corner | r17 53f1311 |
| Flat timing of both levels | no negative slack | setup +33.0 ps and hold +13.4 ps at worst, over every mode and corner | r17 53f1311 |
| Clock uncertainty | 35 ps setup, 8 ps hold | applied in the constraints of both modes | |
| Insertion delay, flat over both levels | at most 600 ps | 556.4 ps | r17 53f1311 |
| Clock skew, flat | at most 100 ps | 53.6 ps | r17 53f1311 |
| Plan's clock split | 400 ps to a slice pin, 200 ps inside | 346.6 to 372.4 ps to the pins, 184.0 ps inside | r17 53f1311 |
| Ray input delay | 470 ps | met at the top's sign-off | r17 53f1311 |
| Query input and output delay | 590 ps in, 640 ps out | met at the top's sign-off | r17 53f1311 |
| Bus latency, each way, every slice | 4 cycles | 4 cycles in the link bench, every slice | r17 53f1311 |
| Slice utilization | 52% | 52.89%, within the check's one point | r17 53f1311 |
| Die area goals | slice at most 21,900 um2, die at most 217,500 um2 | 21,834 um2 (180 x 121.3 um) and 217,176 um2 (828 x 262.29 um) | r17 53f1311 |
| Channels between partitions | at most 12 um | 11.82 um widest | r17 53f1311 |
| SLVT share of cells | at most 35% | 3.98% slice, 2.59% top, 3.85% in all | r17 53f1311 |
| Static IR drop per rail | 2.5%, split 1.75% top and 0.75% slice | slice 0.45% on VDD and 0.39% on VSS; top 1.43% on VDD and 1.22% on VSS fed at the bump array, 1.88% and 1.61% over both levels | r17 53f1311 |
| Size | about 30,000 cells a slice, 15,000 in the top | 32,849 a slice and 20,584 in the top at synthesis | r17 |
| Throughput at 8 descent contexts | 2.0 voxel updates per cycle (2,000 per kcycle) | 1,598 per kcycle in the workload run, fails | r17 |
| Mutants caught | 85% of all, 70% in control logic | slice 93.3% and 95%; top 86.7% and 90% with the prunerace run | r19 |
| Coverage | 90% of lines and branches | slice 98.7% and 97.1%; top 99.1% and 98.1% | r17 |

## RTL freeze

The RTL is frozen at commit df57c06, the last commit that changed `rtl/`, which every run from r24 on reads. It moved from 4d26ebb (release 1.0) for the throughput goal, which release 1.0 missed at 1,598 updates per kcycle: the measured ceilings of `runs/r20_release11_ceilings.rst` called for a gather of two updates of one leaf group in the slice, and queues for each slice in the top (`runs/r22_gather_and_queues.rst`). A later RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.0 is the layout of commit 53f1311, built and judged by run r17. With the release bars (`signoff run --release`) the slice gives SIGNOFF PASS and the top SIGNOFF FAIL, on the open throughput goal alone (r18). `doc/release.rst` lists the hand-off views that `make handoff` builds from it and how to rebuild them. The earlier layout of commit 1be2d95 (r14, r15) is superseded.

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
