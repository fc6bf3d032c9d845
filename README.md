# Aquamarine-OMU

Aquamarine-OMU is the octree occupancy mapping unit of a drone and robot navigation SoC. It takes depth rays on a 128-bit stream, traverses them with four 3D DDA units, and keeps a 128 x 128 x 128 voxel log-odds map in eight hardened octree slices, which the planner reads through a 64-bit query port. It is built in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level `omu_top` with eight copies of the slice `omu_slice`.

![Layout of omu_top (picture not yet made)](doc/layout.png)

## Status

The design is not signed off. Both levels are synthesized and placed with a trial clock tree, and nothing is routed yet. Every run of the top-level testbench passes, and so do the link bench and both protocol models, but the sustained workload gives 1,009 voxel updates per kcycle against its target of 2,000. The figures below come from synthesis, placement and RTL simulation, and `runs/` records each run.

## Targets

| Target | Specification | Measured |
| --- | --- | --- |
| Clock | 850 MHz (1.176 ns), one domain | synthesis misses by 53.6 ps at each level; the placed slice meets setup with ideal clocks; not routed |
| Clock uncertainty | 35 ps setup, 8 ps hold | applied in the constraints of both modes |
| Insertion delay, flat over both levels | at most 600 ps | not measured (script not written); a trial tree gives 201 to 281 ps inside the slice, over its 230 ps share |
| Clock skew | at most 100 ps | not measured flat; 69 to 76 ps inside the slice in its trial tree |
| Ray input delay | 470 ps | in the constraints; not timed on a routed layout |
| Query input and output delay | 590 ps in, 640 ps out | in the constraints; not timed on a routed layout |
| Bus latency, each way, every slice | 4 cycles | 4 cycles in the link bench, every slice |
| Slice utilization | 52% | 47.4% at placement of the 180 x 124 um slice; not routed |
| Channels between partitions | at most 12 um | 11.81 to 11.82 um in the top's floorplan |
| SLVT share of cells | at most 35% | 1.9% slice and 4.6% top at synthesis |
| Static IR drop per rail | 2.5%, split 1.75% top and 0.75% slice | not measured (script not written) |
| Size | about 22,000 cells a slice, 15,000 in the top | 29,037 a slice and 19,921 in the top at synthesis |
| Throughput at 8 descent contexts | 2.0 voxel updates per cycle (2,000 per kcycle) | 1,009 per kcycle in the workload run, fails |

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
