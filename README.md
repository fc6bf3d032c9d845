# Aquamarine-OMU

Aquamarine-OMU is the octree occupancy mapping unit of a drone and robot navigation SoC. It takes depth rays on a 128-bit stream, traverses them with four 3D DDA units, and keeps a 128 x 128 x 128 voxel log-odds map in eight hardened octree slices, which the planner reads through a 64-bit query port. It is built in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level `omu_top` with eight copies of the slice `omu_slice`.

![Layout of omu_top (picture not yet made)](doc/layout.png)

## Status

The design is not signed off, and no target below has been measured yet.

## Targets

| Target | Specification | Measured |
| --- | --- | --- |
| Clock | 850 MHz (1.176 ns), one domain | not yet measured |
| Clock uncertainty | 35 ps setup, 8 ps hold | not yet measured |
| Insertion delay, flat over both levels | at most 600 ps | not yet measured |
| Clock skew | at most 100 ps | not yet measured |
| Ray input delay | 470 ps | not yet measured |
| Query input and output delay | 590 ps in, 640 ps out | not yet measured |
| Bus latency, each way, every slice | 4 cycles | not yet measured |
| Slice utilization | 52% | not yet measured |
| Channels between partitions | at most 12 um | not yet measured |
| SLVT share of cells | at most 35% | not yet measured |
| Static IR drop per rail | 2.5%, split 1.75% top and 0.75% slice | not yet measured |
| Throughput at 16 descent contexts | 3.0 voxel updates per cycle | not yet measured |

## Tools

Sign-off is the machine's `signoff` command, configured in `signoff/`. The design also needs a synthesis tool, a place-and-route tool, a simulator and an equivalence checker. `tools/README.rst` names them, gives their versions and says which one runs each step.

## Build and test

Run these from the repository's root.

| Command | What it does |
| --- | --- |
| `make` | builds both levels and their hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs sign-off and the project's own checks |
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
| `tests/cases/` | test cases written by the reference model |
| `tests/fixtures/` | test inputs taken from elsewhere |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `designs/` | design descriptions for sign-off |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | bench, latency and floorplan checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool settings and versions |
