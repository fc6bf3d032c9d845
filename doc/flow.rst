Layout flow
===========

Both levels are built by make from the synthesized netlists, one stage
script at a time. Each stage reads the previous stage's checkpoint and
writes its own database and DEF under ``build/omu_slice`` or
``build/omu_top``. A stage runs again only when the content of its
inputs changes, so you can edit one stage's script or settings and
restart from there. The settings of each level are in
``flow/slice/settings.tcl`` and ``flow/top/settings.tcl``, in the order
of the stages.

The top's settings read the slice's width and height from the slice's
settings and derive the die, the core, the slice positions, the top
logic's region and the pin spans from them, so a new slice height moves
the whole top. The slice's height is whole rows of 0.27 um and 0.07 um,
and the floorplan stage stops on any other height, and at the top on a
slice abstract whose size differs from the slice's settings. After an
outline change, ``make doc-outline`` writes the outline tables of the
documents again, and ``make bump-sources`` writes the top's bump feed
points from the routed top.

Stages
------

===========  ===================  ==================================================
Checkpoint   Script               Work
===========  ===================  ==================================================
1_floorplan  floorplan.tcl        outline, macros placed by query, pins by interface,
                                  taps
2_pdn        pdn.tcl              supply grid
3_scan       scan.tcl             scan flop swap
4_place      place.tcl            port buffers, spare places reserved, placement,
                                  scan chains stitched by location, spare modules
                                  put in and fixed, design repair, setup and hold
                                  repair
5_cts        cts.tcl (slice),     clock gates made SLVT like the tree's buffers,
             top/clock_tree.tcl   clock tree, SRAM clock leaves, repair behind the
                                  tree; the top's spine and branches are scripted,
                                  each run on a lane of its own
6_1_global   route.tcl            global routing, repair on global routes, judged
                                  before any detailed routing
6_route      route.tcl            detailed routing, antenna check, extraction
6_2_eco      eco.tcl              timing ECO on the routed database
6_3_slew     eco.tcl              slew rounds on the routed and extracted wires
final        finish.tcl           fill, spare count, final database, netlist and
                                  GDS stream
===========  ===================  ==================================================

``make route-slice`` stops after detailed routing, and ``make
views-final-slice`` and ``make views-final-top`` go on to the hand-off
views. ``make`` builds both levels to their views and draws the top's
layout into ``doc/layout.png``.

Each stage stops on a fault that a later stage can't mend: an open
supply pin, overflow after global routing, a router violation or an
antenna violation after detailed routing.

Spare modules
-------------

The placement stage puts the spare modules of the plan's chapter
Floorplan into both levels (``flow/spares.tcl``). It plans the modules on
the grid that keeps every standard cell within 24 um of a module's centre,
one module in each link station's region at the top, and reserves each
module's box with a placement blockage before global placement. After the
chains are stitched and the incremental placement has run, the blockages
go, and the modules' cells are put into the reserved places with every
input, the flops' clock pins too, on the module's tie cells. The first
detailed placement legalizes them, and the stage then fixes them and
writes their places to ``reports/spares.txt``, with each module's box in
``reports/spares_modules.txt``. The gates and ties carry dont_touch, so
that repair keeps them, and the flops do not, because the tree builder
stops on a dont_touch flop.

The placement stage and the final stage both read ``reports/spares.txt``
and stop if a spare cell is missing, has moved, is no longer fixed, or
has an input off its tie nets. ``make checks-spares`` measures the routed
layout against the 25 um rule. ``make picture-slice`` and ``make
picture-top`` mark the modules on ``doc/layout_slice_spares.png`` and
``doc/layout_spares.png``.

Timing modes in the flow
------------------------

The flow reads the func SDC with ``scan_en`` free, so that shift paths
get hold repair. Setup repair and every timing report hold ``scan_en``
low, as the func mode does, because setup from ``scan_en`` into the
slices' scan enable trees takes far longer than a func cycle and is
timed only in the shift mode at 10 ns. Hold repair runs with no setup
check from ``scan_en``, or it would take its own buffers back. Setup and
hold are repaired at the slow and fast corners together.

Routing
-------

Slice signals are routed on M2 to M5 and the top's on M2 to M7, with
clocks on M4 and above. No global routing capacity is held back.
Nets named in a marker that the router leaves after its last pass are
taken up and routed once more. A spacing marker between the abstracts
of two abutting SRAMs, with no wire in it, comes from the floorplan
and is listed in the stage's log.

Design repair on the global routes runs at the slice only. At the top
it buffered more than 6,000 wires for 5 slew misses, and the new
buffers overflowed the central channel, while the placed top already
met setup.

ECO
---

The ECO stage extracts the routed wires, repairs setup and then hold
with a margin of 10 ps, and legalizes the new and resized cells with
every other cell locked. It takes up the wires of each net on a new,
resized or moved cell, and routes those nets again in detail. The
hold margin covers the few ps by which flat timing reads hold inside a
slice worse than the slice alone.

Each ECO stage also buffers the nets whose slew breaks the ECO's target,
304 ps at the slice and 288 ps at the top, under the Liberty's 320 ps for
the gap between the flow's extraction and sign-off's. The check frees
``scan_en``, because the case analysis that holds it low leaves the scan
enable trees constant, and their slews unchecked, where sign-off reads
them in both modes. A net gets a chain of buffers at most 100 um apart
between its driver and the loads over the target, and its other loads
stay on the driver.

Every round of buffering is routed, extracted and timed before the next
one, and the slew of each net that it routed again is checked once more.
The first stage makes one round after hold repair. The second stage
makes up to three rounds on the first stage's routed wires, and stops
the flow with an error, naming the nets, if any net is still over the
target after its last round. The log lists each round's buffers, the
nets it routed again and those still over.

Metal-only fixes
----------------

A late fix of the logic is made on the base database of the release, in
the metal and via layers only, with the spare modules'
cells. The base's RTL and layout scripts stay as they are, so that
``make`` rebuilds the base bit for bit; ``eco/base.sha256`` holds both
levels' GDS checksums, and ``make base-check`` compares a build with them.
A fix is a patch in ``eco/NAME/``: ``omu_slice.tcl`` or ``omu_top.tcl``
(or both) for the layout, and any RTL or test change as a patch file
beside them, applied to a copy and never to ``rtl/``.

A patch script calls four procedures of ``flow/eco_metal.tcl``, each on
cell and net names of the base:

=============================================  ==============================================
Procedure                                      Change
=============================================  ==============================================
``cut_pin CELL PIN``                           takes a pin off its net
``join_pin CELL PIN NET``                      moves a pin onto a net, new if the name is
                                               new; a driver may only join an undriven net
``join_clock FLOP NET``                        joins a flop's clock pin to a leaf net of the
                                               clock tree, one that clocks registers already
``join_chain FLOP PREVIOUS NEXT ENABLE NET``   puts a spare flop into a scan chain between
                                               two neighbours, its scan enable on the named
                                               net, and its output on a new net
=============================================  ==============================================

Each procedure clears dont_touch on the cells that it edits, since the
database refuses to change a dont_touch cell's connections.

``make eco-metal-slice ECO=NAME`` and ``make eco-metal-top ECO=NAME`` run
the stage in ``build/omu_slice/eco/NAME/`` and ``build/omu_top/eco/NAME/``:

1. ``patched``: checks the base against ``eco/base.sha256`` (a scratch
   base needs ``ECO_BASE_CHECK=no``), applies the patch to the base's
   final database, and stops if any cell was added, removed, resized or
   moved. It takes up the wires of every touched net, removes nets left
   without pins, writes the scan chain list with any new flop in place,
   and writes ``patched.v``, the netlist that the patch gives.
2. ``routed``: a scratch session reads the patched DEF and turns every
   other net into special wiring with the same shapes, which the router
   keeps as obstacles, because it moves neighbours and clock trunks of
   the nets that it routes whatever their status. It routes the touched
   nets globally and in detail, and stops on any violation.
3. ``final``: ``flow/eco_splice.py`` puts the touched nets' new wiring
   into the patched DEF. The final session reads it, sets dont_touch
   again, stops if a filler would be needed or an antenna is broken, and
   writes the database, DEF and netlist. ``eco_splice.py compare`` then
   shows that every other net's pins and wiring, and every cell, pin,
   region and supply wire, equal the base's, and lists the rerouted nets
   in ``reports/eco_nets.rpt``. The GDS is streamed as in the base.
4. The hand-off views: SPEF and timing model of each corner, in a session
   of its own, and the abstract and SDC, as for the base.

A fix of both levels routes the slice first, and the top reads the
slice's result with ``ECO_SLICE=build/omu_slice/eco/NAME``. ``make
eco-metal-checks ECO=NAME`` runs the flat timing and clock split checks
on the levels that the patch changes, with the base of the other.

The result is signed off by ``signoff/omu_slice_eco.toml`` and
``signoff/omu_top_eco.toml`` with ``-D patch=NAME``. They hold the
base's limits, checks and settings, judge the ECO's DEF and GDS, prove
equivalence against ``patched.v``, and add a frozen check that starts at
the base's final DEF and keeps its ports, pins, pin order, outline and
base layers, so that only routing layers and vias may differ. A fix that
changes the function also needs the RTL patch applied to the copy that
its design description reads; the trial (r38) changes no function and
reads the base's RTL.

The trial patches in ``eco/trial/`` route one net through two spare
inverters and clock a spare flop at a leaf net, loaded from a register's
output, in each level, and put that flop into a scan chain behind that
register. They name cells of release 1.3's base (r38). Their layouts are
not released.

GDS
---

The final DEF is streamed with the kit's cell layouts by
``flow/stream_gds.py``. At the top, each slice cell is filled from the
slice's own GDS, and its via cells are renamed, so that none can stand
in for a top via of the same name. The kit ships no layout of the SRAMs,
so they stay black boxes in both GDS files.

Hand-off views
--------------

``flow/views.tcl`` writes each corner's SPEF and timing model in a
session with that corner alone, from an SDC without port drivers,
because a view written with several corners loaded takes the slow
clock-to-output into its fast arcs. The top reads the slice's view of
the same corner. The abstract is written once, with every routing layer
closed over the core.

The slice's trial views (``make views-slice``) come from its trial tree
and let you place the top before the slice is routed
(``SLICE_VIEWS=trial``).
