Integration
===========

Aquamarine-OMU is delivered as one hardened block, ``omu_top``, that holds
eight instances of the hardened slice ``omu_slice``. You place it as one
macro with its west edge against the depth front-end and the fabric bridge.
It has one clock, one synchronous reset, 16 scan chains and two supplies.
This chapter tells you what the block expects from the chip around it and
what was measured on its layout.

The figures in this chapter come from the layout of release 1.3, built
by the clean ``make signoff`` of commit ba4928c (r32), at 180 x 136.69 um
a slice and 828 x 293.07 um for the block. Both levels are signed off on
that layout (SIGNOFF PASS), and the hand-off views of release 1.3 were
made on it, as the chapter Release lists. The measured tables below are
written by scripts from that run.

Hand-off views
--------------

``make handoff`` builds every view from the repository and the installed
tools into ``build/handoff/``, reads each one back and writes
``build/handoff/MANIFEST.json``. No built view is committed.

=======================  ==============================  ===========================================
View                     Files (``omu_top``)             Notes
=======================  ==============================  ===========================================
GDS                      ``omu_top.gds``                 the slices' layout merged in, SRAMs as
                                                         empty cells
LEF abstract             ``omu_top.lef``                 pins, and every layer from M1 to M9 closed
                                                         over the outline
Liberty                  ``omu_top_slow.lib``,           one corner a file, from the func mode
                         ``omu_top_typical.lib``,        constraints without port drivers
                         ``omu_top_fast.lib``
Netlist                  ``omu_top.v``                   final netlist, slices as cells
SPEF                     ``omu_top_slow.spef`` and the   one per timing corner, see Estimates
                         typical and fast ones
SDC                      ``omu_top.func.sdc``,           each mode as sign-off reads it, with
                         ``omu_top.shift.sdc``           propagated clocks and the port budgets
=======================  ==============================  ===========================================

The slice has the same set of views under ``build/handoff/omu_slice/``.
You need them only to time or verify the block flat, with the slice's
parasitics under each of the eight instances.

The Liberty views count every arc from the ``clk`` pin, so they hold the
block's clock insertion delay. A hold constraint of about 300 ps at a query
input at the slow corner is therefore expected, and it is met when your
launching register is clocked as the section Clock asks.

Outline and pins
----------------

The block's and the slice's outlines are those of the specification's
section Floorplan. The block's abstract closes every routing layer from M1
to M9 over the whole outline, so you route nothing across it. Inside, the
slices route on M1 to M5, and the top owns M6 and M7 over the slices. The
slice's abstract closes only M1 to M5, and the read-back of the hand-off
fails if either abstract breaks that split.

All 299 signal pins are on the west edge, on M4, each 0.5 x 0.024 um on the
M4 track grid. The supply pins are the M9 straps, 17 for each rail, 1.6 um
wide and 50 um apart, each over the height of the core.

.. include:: generated/integration_pins.inc

Interfaces on the west edge
---------------------------

The ray stream and the query port are valid/ready interfaces, and the
chapter Interface gives their formats. Every output is driven by a
register, and ``ray_ready`` and ``qry_req_ready`` depend on no input of the
same cycle, so no path runs through the block from port to port.

The budgets are those of the specification. Each counts from the mean
clock arrival at the block's registers, not from the ``clk`` pin. The
minimum delays are 0. Every port is timed with a ``BUFx4_ASAP7_75t_L``
driver and 5 fF of load.

===============================================  =============  ===================
Ports                                            func           shift
===============================================  =============  ===================
``ray_valid``, ``ray_data``, ``rst_n``           470 ps in      2.0 ns in
``ray_ready``, ``stat_idle``, ``stat_map_full``  470 ps out     2.0 ns out
``qry_req_valid``, ``qry_req_data``,             590 ps in      2.0 ns in
``qry_rsp_ready``
``qry_req_ready``, ``qry_rsp_valid``,            640 ps out     2.0 ns out
``qry_rsp_data``
``scan_in``                                      470 ps in      2.0 ns in
``scan_out``                                     470 ps out     2.0 ns out
``scan_en``                                      held low       2.0 ns in
===============================================  =============  ===================

``scan_en`` is static in func mode. In shift mode it is timed from its
2.0 ns budget into every scan enable, clock gate test enable and SRAM chip
enable, and the section Scan gives the time that it takes to settle there.

The chapter Port budgets derives what these leave inside the block and the
budgets of the slice's own ports.

Clock
-----

The block has one clock, ``clk``, at 1.176 ns in func mode and 10 ns in
shift mode, with 35 ps of setup and 8 ps of hold uncertainty. It shares its
tree root with the neighbouring blocks. The clock enters at the middle of
the west edge, a spine runs along the channel between the slice rows, and
a balanced tree reaches every flop and SRAM clock pin of both levels.

Because the budgets count from the mean arrival at the block's registers,
you must clock the registers that launch into the block and capture from it
at about that arrival, taken from the shared root. Balance them to the
middle of the range of the top's own registers in the table below, since
those are the registers on the ports. The handed-over SDC names the register
that stands at the mean as its ``-reference_pin``, so a flat analysis of
your chip times the ports as sign-off did.

.. include:: generated/integration_clock.inc

The specification caps the insertion delay at 600 ps and the skew at
100 ps over both levels, and the flat figures meet it. The plan splits the
cap into 400 ps to the slice clock pins and 200 ps inside a slice, and the
table's figures from ``clk`` to the slice clock pins and inside each slice
keep within these shares.

Reset
-----

``rst_n`` is synchronous and active low. Your reset controller must
deassert it in the ``clk`` domain, because the block has no reset
synchronizer. The block registers ``rst_n`` at the west edge and sends it
to every slice through as many stages as the request link, so all eight
slices and the top leave reset on the same cycle.

Reset clears the map to unknown, restores the default configuration, drops
everything in flight and clears the status. ``ray_ready``,
``qry_req_ready`` and ``qry_rsp_valid`` fall at the first clock edge that
samples ``rst_n`` low, as the chapter Interface, section Reset, describes,
and stay low until every slice has rewritten its free bitmap. Wait for the
ready outputs to rise rather than counting cycles.

Scan
----

Every flop is a scan flop, and clock gates pass the clock while
``scan_en`` is high. Hold ``scan_en`` low in func mode and high through the
whole shift, and shift at 10 ns (100 MHz). Capture is timed as func mode.
Drive ``scan_en`` within its 2.0 ns budget. It then reaches every scan
enable, clock gate and SRAM chip enable within the settle time in the
table below, well inside the 10 ns shift cycle.

Chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of ``u_slice_0``,
``u_slice_1`` and so on to ``u_slice_7``, then through the top's own segment
``i`` to ``scan_out[i]``. Slice 7 stands next to the top's logic, so every
chain ends at the west edge. The scan shift simulation (``make
scan-shift-top``) flushes every chain of the routed netlists.

.. include:: generated/integration_scan.inc

Power
-----

The supplies are ``VDD``, 0.63 V at the slow corner, and ``VSS``. The slices
have M1 and M2 rails and M5 straps. The top adds M6 and M7 straps that join
the slices' M5 straps, and an M8 and M9 mesh whose M9 straps are the
block's supply pins.

The block expects your bump array over it, one bump per rail every 50 um
along each M9 strap, with the VSS bumps 25 um from the VDD ones, and feed
points every 4 um along the strap under each 16 um bump pad. The M8
straps of each rail run under its own bump rows. Over the core's height
that gives each strap six bump rows of its rail, and the core's edges cut
the southernmost VDD row and the northernmost VSS row. ``make
bump-sources`` writes these points from the routed top into the top's
sign-off configuration, and the top's sign-off first checks that they
match the layout. Sign-off feeds the grid at exactly these points.

The static drop is limited to 2.5% of 0.63 V per rail, and the levels'
drops add, so 1.75% is given to the top, measured to the slice pins, and
0.75% to the inside of a slice.

The whole sign-off runs of r32 measured these drops, the top's with the
slices' currents and the feed points above, and the slice's with the
specification's SRAM power of 2.0 mW a bank and 0.4 mW for the bitmap on
top of the SRAM views' own power. The SRAMs have only a typical view, so
their power and the drop are estimates.

.. include:: generated/integration_drop.inc

The drop and power analyses assume 2.0 mW in each of the 32 banks
(256 x 128) and 0.4 mW in each of the 8 bitmaps (32 x 46), 67.2 mW in all,
because the SRAMs have no power view.

Spare modules and fixes
-----------------------

From release 1.2 both levels hold spare modules in their base layers, so
that a late fix of the logic can be made in the metal and via layers
alone, without a new placement. A module holds four scan flops
(``SDFHx1``), four NAND2, four NOR2 and four inverters, two AOI22, two
OAI22, one XOR2, one XNOR2 and two buffers, all RVT at the x1 drive, with
a tie-low and a tie-high cell that hold every input. Outputs are open,
and a spare flop's clock pin is tied low, so the spares are outside the
clock tree and the scan chains.

=======  ===================================================  =======  ===========
Level    Where                                                Modules  Area (um2)
=======  ===================================================  =======  ===========
slice    north band and both logic columns, every cell        24       84.0
         within 25 um of a module's centre
top      logic column, every cell within 25 um of a module's  16       56.0
         centre
top      one in each of the 16 link station regions of the    16       56.0
         central channel
=======  ===================================================  =======  ===========

The cells are named ``spare_LEVEL_MODULE_KIND`` with an index, for example
``spare_slice_m07_nand2`` or ``spare_top_st3s_flop0`` (the module of slice
3's second link station). Each slice instance holds its own 24 modules,
under the instance's name. A fix of a link stage must be made alike on all
eight links to keep their equal latency of four cycles, and every station
has its module for that.

A fix is made on the base database of the release, which make rebuilds
bit for bit from the release's commit (the GDS checksums are in
``eco/base.sha256``, and ``make base-check`` compares them). The fix is a
patch script in ``eco/NAME/``, with any RTL or testbench change as a
patch file beside it, applied by the metal-only ECO stage (``make
eco-metal-slice`` and ``make eco-metal-top`` with ``ECO=NAME``). The stage
cuts and joins pins, joins a spare flop's clock pin to a leaf net of the
clock tree and its scan pins into a chain, routes only the touched nets
with every other wire held, and shows by comparison with the base that
no cell, supply wire or other net changed. The chapter Layout flow
describes the steps. A trial on both levels of release 1.3, which leaves
the function as it is and puts a spare flop into a scan chain at each
level, rerouted 8 nets in each level and left flat timing and the clock
split as they were (r38). Its patches are in ``eco/trial/``. The trial
on release 1.2 (r31) runs at commit 1de3c5a.

For your integration, a metal-only fix changes the GDS, the netlist, the
parasitics and the timing views, and keeps the outline, the placement and
the pins of the LEF. A fix of the slice changes all eight instances
alike. A fix that reroutes a clock leaf can move that leaf's registers by
a few ps; the stage's flat timing and clock split checks show the moved
figures before a fix is handed over.

Estimates
---------

The SRAMs (``fakeram_256x128`` and ``fakeram_32x46``) have a typical timing
view only. Every corner of the block's Liberty, every slack through an SRAM
and the flat figures below use that view with a 10% derate, so they are
estimates. The SRAMs also have no layout: the GDS holds them as empty cells
with their abstract's pins, and DRC and LVS took them as their abstracts.
Their power is the assumption given above.

The kit has one set of extraction rules, so the SPEF of each timing corner
holds the same parasitics.

Slice positions
---------------

Each slice is the same layout, and its link pins lie in the same place at
every position. The south row is placed R0 and the north row mirrored
(``FS`` in DEF, MX), so that every slice's pin edge faces the central
channel. The request and response latencies were measured in the link
bench (``scripts/link_latency.sh``), which sends traffic to every slice.
The slack figures come from the flat timing check of both levels
(``make checks``, the chapter Project checks), which reads the top's and
every slice's extracted parasitics. The clock arrival is taken at the first
cell inside the slice's ``clk`` pin.

.. include:: generated/integration_slices.inc

The paths that end inside a slice are the slice's own paths, and they read
the same at every position. The paths through the link pins differ by
position, and keep at least the margins in the table. The top's ECO repairs hold at the outputs against the mean
arrival over both levels' registers, which a flat analysis of your chip
uses, so the query outputs keep their hold margin there too.

Rebuilding the figures
----------------------

The tables above are includes under ``doc/generated/``, written by
``scripts/integration_figures.py`` from ``build/checks/`` (after ``make
checks``), the flow's scan chain reports, the top's routed DEF and the
sign-off reports in ``build/signoff/``. ``make doc-figures`` runs it
together with the station figures of the bus plan, and takes the names of
the runs that produced its inputs:

::

   make doc-figures FIGURES_CHECKS_RUN=r11 FIGURES_SIGNOFF_RUN=r11 \
     FIGURES_LAYOUT_RUN="r11 (layout of COMMIT)"

Each script fails, and writes nothing, when an input is missing or a line
of it cannot be read. Commit the includes with the run records that they
name.
