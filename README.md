# Aquamarine-OMU

Aquamarine-OMU is the octree occupancy mapping unit of a drone and robot navigation SoC. It takes depth rays on a 128-bit stream, traverses them with four 3D DDA units, and keeps a 128 x 128 x 128 voxel log-odds map in eight hardened octree slices, which the planner reads through a 64-bit query port. It is built in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level `omu_top` with eight copies of the slice `omu_slice`.

![Routed layout of omu_top with its eight slices, drawn by make picture-top](doc/layout.png)

The routed slice, drawn by `make picture-slice`, is in [doc/layout_slice.png](doc/layout_slice.png).

## Status

Release 1.2 is signed off at both levels. It puts spare modules into the base layers of both levels (24 in the slice, 32 in the top, one in each of the 16 link station regions), with the RTL of df57c06 and the outline of release 1.1, and adds a metal-only ECO stage for a later fix. One `make signoff` from a clean checkout of commit 1f0fe2d gave SIGNOFF PASS at both levels and recorded the figures (r29, `runs/r29_release12_spares.rst`). One `make signoff SIGNOFF_OPTIONS="-j 8 --release"` from a clean checkout of commit 40210a7, on another machine, rebuilt the same GDS at both levels, gave SIGNOFF PASS with the release bars for `omu_slice` (29 checks) and `omu_top` (30 checks), the project's checks 8 of 8, and `make handoff` from that commit read every view back (r30, `runs/r30_release12_signed_off.rst`). `eco/base.sha256` holds both levels' GDS checksums, and `make base-check` compares a build with them. The spare modules are marked in [doc/layout_spares.png](doc/layout_spares.png) and [doc/layout_slice_spares.png](doc/layout_slice_spares.png).

The metal-only ECO stage (`make eco-metal-slice`, `make eco-metal-top`, `doc/flow.rst`) was tried on scratch copies of both bases with a patch that leaves the function as it is (r31, `runs/r31_eco_trial.rst`): both levels' ECO sign-off configurations gave SIGNOFF PASS with the frozen check, and flat timing and the clock split equal the base's. The trial's layouts are not released. Release 1.1 (r27) stays rebuildable from commit fcfc453.

Nothing of release 1.2 is open: `signoff/pending` holds no row, and every check of both levels' release runs passes.

Weaknesses that pass but are thin or estimated:

* The top's setup slack fell from +120.3 ps (r27) to +46.1 ps: hold buffers on the query port's `qry_rsp_ready` input, shared with late-clocked hold endpoints, slow its setup path to an early-clocked register, and now exceed what hold needs (r30). The layout was not changed for it.
* The slice's clock tree reaches its latest register at 194.9 ps against the plan's 200 ps, and the slice pins at up to 383.6 ps against 400 ps (r30). The spine's delay moved by up to 15 ps between routings of one design (r16).
* Synthesis leaves the slice 47 to 89 ps short on paths that placement repairs. The routed slice keeps +69.3 ps of setup (r30).
* The SRAMs have typical views only, so their paths, power and drop are estimates.
* Five mutants survive the checks, all shown to change no port by reading the RTL and by monitors over every bench run, not by a proof (r26): in the top a traverser's z step flag, a share compare in slice 4, slice 3's ready flag in its first response station and a prune engine's context bit in slice 1, and in the slice an intake condition of context 0. The top's control draw keeps four survivors that were not analysed (16 of 20, bar 14).
* The pairreuse part of the partners run reaches the pair table's stale bit in one of its three tries only, so a change of the window's timing can lose it (r26).
* The bench's twelve runs take about 52 s in all, over the 40 s that sign-off asks for, which makes gatesim and mutants slow (r30).
* A top run of the drop check alone, with no passing whole slice run in the build folder, counts the slices at 0 mW without a note (r16). Whole runs are not affected.
* The ECO stage's trial joined a spare flop into a slice scan chain; in the top, every chain link near the chosen module runs through a hold cell, which a metal-only fix cannot add, so the top's trial flop stays out of the chains (r31).

## Targets

Figures name their run in `runs/` and the commit of the layout that gave them. The SRAMs have typical views only, so their paths and power are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns), one domain | slice +69.3 ps setup and +11.6 ps hold; top +46.1 ps setup and +14.5 ps hold, at sign-off over every mode and corner | r30 40210a7 |
| Flat timing of both levels | no negative slack | setup +51.1 ps and hold +13.0 ps at worst, over every mode and corner | r30 40210a7 |
| Clock uncertainty | 35 ps setup, 8 ps hold | applied in the constraints of both modes | |
| Insertion delay, flat over both levels | at most 600 ps | 578.5 ps | r30 40210a7 |
| Clock skew, flat | at most 100 ps | 69.5 ps | r30 40210a7 |
| Plan's clock split | 400 ps to a slice pin, 200 ps inside | 362.3 to 383.6 ps to the pins, 194.9 ps inside | r30 40210a7 |
| Ray input delay | 470 ps | met at the top's sign-off | r30 40210a7 |
| Query input and output delay | 590 ps in, 640 ps out | met at the top's sign-off | r30 40210a7 |
| Bus latency, each way, every slice | 4 cycles | 4 cycles in the link bench, every slice | r30 40210a7 |
| Slice utilization | 52% | 52.40% with the spares, 52.06% without | r29 1f0fe2d, r30 40210a7 |
| Die area goals | slice at most 24,660 um2, die at most 243,110 um2 | 24,604 um2 (180 x 136.69 um) and 242,662 um2 (828 x 293.07 um), pass | r30 40210a7 |
| Channels between partitions | at most 12 um | 11.82 um widest | r30 40210a7 |
| SLVT share of cells | at most 35% | 4.31% slice, 2.10% top, 4.08% in all | r30 40210a7 |
| Static IR drop per rail | 2.5%, split 1.75% top and 0.75% slice | slice 0.454% and top 1.205% on the worst rail, fed at the bump array; 1.614% over both levels | r30 40210a7 |
| Slew | 320 ps | slice 276.9 ps, top 277.1 ps at worst | r30 40210a7 |
| Size | about 44,000 cells a slice, 30,000 in the top (sign-off's planned counts) | 41,388 a slice and 28,969 in the top at synthesis | r30 40210a7 |
| Throughput at 8 descent contexts | 2.0 voxel updates per cycle (2,000 per kcycle) | 2,230 per kcycle in the workload run, passes | r30 40210a7 |
| Mutants caught | 85% of all, 70% in control logic | slice 96.7% and 100%; top 86.7% and 80% | r30 40210a7 |
| Spare modules | every standard cell within 25 um of a module (top: logic column), one in each station region | slice 24 modules, worst 20.08 um; top 32, worst 22.11 um, 16 of 16 stations | r29 1f0fe2d, r30 40210a7 |
| Metal-only ECO trial | a function-neutral patch of both levels, signed off with a frozen check | SIGNOFF PASS at both levels; frozen: no cell added, removed, resized or moved, 8 slice and 6 top nets rerouted; flat timing and clock split as the base's; top setup +46.8 ps | r31 bd3b38b |
| Coverage | 90% of lines and branches | slice 99.0% and 98.1%; top 99.3% and 98.5% | r30 40210a7 |

## RTL freeze

The RTL is frozen at commit df57c06, the last commit that changed `rtl/`, which every run from r24 on reads. It moved from 4d26ebb (release 1.0) for the throughput goal, which release 1.0 missed at 1,598 updates per kcycle: the measured ceilings of `runs/r20_release11_ceilings.rst` called for a gather of two updates of one leaf group in the slice, and queues for each slice in the top (`runs/r22_gather_and_queues.rst`). A later RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.2 is the layout of commit 1f0fe2d, rebuilt bit for bit by commit 40210a7: the RTL of df57c06 with the outline of release 1.1 and the spare modules, signed off at both levels by the clean `make signoff` of r29 and, with the release bars, by the clean `make signoff` of r30 at 40210a7, from which `make handoff` writes all 22 views and reads each one back. `doc/release.rst` lists the views and how to rebuild them. Release 1.1 stays the layout of commit fcfc453 (r27), and release 1.0 that of commit 53f1311 (r17, r18).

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
