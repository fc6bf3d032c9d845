# Aquamarine-OMU

Aquamarine-OMU is the octree occupancy mapping unit of a drone and robot navigation SoC. It takes depth rays on a 128-bit stream, traverses them with four 3D DDA units, and keeps a 128 x 128 x 128 voxel log-odds map in eight hardened octree slices, which the planner reads through a 64-bit query port. It is built in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level `omu_top` with eight copies of the slice `omu_slice`.

![Routed layout of omu_top with its eight slices, drawn by make picture-top](doc/layout.png)

The routed slice, drawn by `make picture-slice`, is in [doc/layout_slice.png](doc/layout_slice.png).

## Status

Release 1.2 puts spare modules into the base layers of both levels (24 in the slice, 32 in the top, one in each of the 16 link station regions), with the RTL of df57c06 and the outline of release 1.1. One `make signoff` from a clean checkout of commit 1f0fe2d rebuilt both levels and gave SIGNOFF PASS for `omu_slice` (28 checks) and for `omu_top` (29 checks), with the project's checks 8 of 8, in run r29 (`runs/r29_release12_spares.rst`). A second build of the same commit gave the same GDS at both levels, whose checksums `eco/base.sha256` records (`make base-check`). The spare modules are marked in [doc/layout_spares.png](doc/layout_spares.png) and [doc/layout_slice_spares.png](doc/layout_slice_spares.png).

Open for release 1.2: the release runs (`signoff run --release`) of the top on this layout and `make handoff` from its commit were not run yet, and the slice's release run was started but its result is not recorded here. The metal-only ECO stage and its trial on this base are not yet in the repository. The top's setup slack fell from +120.3 to +46.1 ps against release 1.1, and its cause was not found (r29). Release 1.1 (r27) stays signed off at commit fcfc453.

Weaknesses that pass but are thin or estimated:

* The slice's clock tree reaches its latest register at 194.9 ps against the plan's 200 ps, and the slice pins at up to 383.3 ps against 400 ps (r29). The spine's delay moved by up to 15 ps between routings of one design (r16).
* Synthesis leaves the slice 47 to 89 ps short on paths that placement repairs. The routed slice keeps +57.8 ps of setup (r27).
* The SRAMs have typical views only, so their paths, power and drop are estimates.
* Five mutants survive the checks, all shown to change no port by reading the RTL and by monitors over every bench run, not by a proof (r26): in the top a traverser's z step flag, a share compare in slice 4, slice 3's ready flag in its first response station and a prune engine's context bit in slice 1, and in the slice an intake condition of context 0. The top's control draw keeps four survivors that were not analysed (16 of 20, bar 14).
* The pairreuse part of the partners run reaches the pair table's stale bit in one of its three tries only, so a change of the window's timing can lose it (r26).
* The bench's twelve runs take about 57 s in all, over the 40 s that sign-off asks for, which makes gatesim and mutants slow.
* A top run of the drop check alone, with no passing whole slice run in the build folder, counts the slices at 0 mW without a note (r16). Whole runs are not affected.

## Targets

Figures name their run in `runs/` and the commit of the layout that gave them. The SRAMs have typical views only, so their paths and power are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns), one domain | slice +69.3 ps setup and +11.6 ps hold; top +46.1 ps setup and +14.5 ps hold, at sign-off over every mode and corner | r29 1f0fe2d |
| Flat timing of both levels | no negative slack | setup +51.1 ps and hold +13.0 ps at worst, over every mode and corner | r29 1f0fe2d |
| Clock uncertainty | 35 ps setup, 8 ps hold | applied in the constraints of both modes | |
| Insertion delay, flat over both levels | at most 600 ps | 578.5 ps | r29 1f0fe2d |
| Clock skew, flat | at most 100 ps | 69.5 ps | r29 1f0fe2d |
| Plan's clock split | 400 ps to a slice pin, 200 ps inside | 362.3 to 383.3 ps to the pins, 194.9 ps inside | r29 1f0fe2d |
| Ray input delay | 470 ps | met at the top's sign-off | r27 fcfc453 |
| Query input and output delay | 590 ps in, 640 ps out | met at the top's sign-off | r27 fcfc453 |
| Bus latency, each way, every slice | 4 cycles | 4 cycles in the link bench, every slice | r27 fcfc453 |
| Slice utilization | 52% | 52.40% with the spares, 52.06% without | r29 1f0fe2d |
| Die area goals | slice at most 24,660 um2, die at most 243,110 um2 | 24,604 um2 (180 x 136.69 um) and 242,662 um2 (828 x 293.07 um), pass | r27 fcfc453 |
| Channels between partitions | at most 12 um | 11.82 um widest | r27 fcfc453 |
| SLVT share of cells | at most 35% | 2.90% slice, 4.29% top, 3.05% in all | r27 fcfc453 |
| Static IR drop per rail | 2.5%, split 1.75% top and 0.75% slice | slice 0.454% and top 1.205% on the worst rail, fed at the bump array (r29); 1.613% over both levels (r27) | r29 1f0fe2d, r27 fcfc453 |
| Slew | 320 ps | slice 231.5 ps, top 298.2 ps at worst | r27 fcfc453 |
| Size | about 44,000 cells a slice, 30,000 in the top (sign-off's planned counts) | 41,388 a slice and 28,969 in the top at synthesis | r27 fcfc453 |
| Throughput at 8 descent contexts | 2.0 voxel updates per cycle (2,000 per kcycle) | 2,230 per kcycle in the workload run, passes | r29 1f0fe2d |
| Mutants caught | 85% of all, 70% in control logic | slice 96.7% and 100%; top 86.7% and 80% | r29 1f0fe2d |
| Spare modules | every standard cell within 25 um of a module (top: logic column), one in each station region | slice 24 modules, worst 20.08 um; top 32, worst 22.11 um, 16 of 16 stations | r29 1f0fe2d |
| Coverage | 90% of lines and branches | slice 99.0% and 98.1%; top 99.3% and 98.5% | r27 fcfc453 |

## RTL freeze

The RTL is frozen at commit df57c06, the last commit that changed `rtl/`, which every run from r24 on reads. It moved from 4d26ebb (release 1.0) for the throughput goal, which release 1.0 missed at 1,598 updates per kcycle: the measured ceilings of `runs/r20_release11_ceilings.rst` called for a gather of two updates of one leaf group in the slice, and queues for each slice in the top (`runs/r22_gather_and_queues.rst`). A later RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.1 is the layout of commit fcfc453: the RTL of df57c06 with the slice at 180 x 136.69 um and the die at 828 x 293.07 um, signed off at both levels by the clean `make signoff` of r27. Its release runs at commit 4fa19f5, which adds only the figures that r27 recorded, give SIGNOFF PASS for the top (30 checks) and SIGNOFF PASS for the slice (29 checks), and `make handoff` from that commit writes all 22 views, reads each one back and finds both sign-off reports judging this layout (r27). `doc/release.rst` lists the views and how to rebuild them. Release 1.0 stays the layout of commit 53f1311 (r17, r18).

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
