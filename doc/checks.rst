Project checks
==============

The sign-off command judges each level alone. It does not time the slices
and the top as one design, it counts the top's clock latency at the top's
own registers only, and it judges each level's static drop against that
level's own share. The checks in this chapter cover the targets of the
specification that fall between the levels, and the floorplan and
threshold voltage targets that no check of the command measures. They read
the routed views of both levels, and they build nothing, so run them after
both levels are routed and their views are written.

``make checks`` runs every check, prints its figures and ends with a count
of the checks that passed and failed. Each check also has a target of its
own, and keeps its log and report under ``build/checks/``. A check fails on
a miss, and also on a file it cannot find or a line it cannot read.

===========================  ==============================================  ====================
Target                       Measures                                        Limit
===========================  ==============================================  ====================
``checks-flat-timing``       Setup and hold slack of both levels as one      no negative slack
                             design, in ``func`` and ``shift`` mode at the
                             slow and the fast corner
``checks-flat-clock``        Clock latency from ``clk`` to every flop and    600 ps, 100 ps skew,
                             SRAM clock pin, at the slow corner              400 ps to each slice,
                                                                             200 ps inside it
``checks-utilization``       Cells, taps and macros of the routed slice      52% within the
                             over its core                                   flow's tolerance
``checks-channels``          Width of every plain channel between the top    12 um
                             logic and the slices and between slices
``checks-thresholds``        SLVT share of the cells of each level and of    35%
                             the whole unit
``checks-ir-split``          Static drop of the top and of the slice, added  2.5% per rail
                             for each rail
``checks-link-latency``      Request and response latency of every slice     4 cycles each way
                             in the link bench
``checks-spares``            Mix and status of every spare module, distance  25 um, one module in
                             from each cell to a module's centre, and the    each station region
                             module of each station region, in both levels
===========================  ==============================================  ====================

Flat timing
-----------

Each flat session links the top's routed netlist over the slice's routed
netlist, reads the slice's extracted parasitics under each of the eight
instances and the top's own, and applies the top's SDC of the mode with
propagated clocks. The top's SDC derates every cell by 5%. The session adds
the 10% derate of each slice's SDC to the 40 SRAMs, because their only
timing view is typical, and stops if it does not find exactly 40. One corner
is loaded in a session. The session stops if a reading step warns, if a
slice is not linked to its netlist, or if any driver with a load lacks
parasitics.

In ``shift`` mode, ``scan_en`` is free and enters at its 2.0 ns budget. The
session times it from the port into every scan enable, clock gate test
enable and SRAM chip enable, and reports the worst setup and hold slack of
those paths and the settle time, which runs from the port to the latest
arrival among the 5,000 worst setup paths.

The report gives the worst setup and hold slack and the total negative
slack of the paths that end in each slice, in the top's own logic and at
the top's output ports, and the worst slack of the paths that cross into
and out of each slice. The port budgets are taken from the mean clock
arrival over the registers of both levels, so the port paths can differ
from the top's own sign-off, which averages over the top's registers
alone.

Flat clock latency
------------------

Each latency is taken midway between the early and the late arrival, as
the sign-off command takes its own clock figures, so the 5% derate widens
neither the latency nor the skew. The part to a slice is measured at the
input of the cell that the slice's ``clk`` port drives, so the short wire
from the slice's pin to that cell counts in the top's part. The inside part
of a slice is its latest sink less that entry. Clock gates are cells of the
tree and are not counted as sinks.

Static drop
-----------

``checks-ir-split`` reads the ``ir`` figures of the last whole sign-off run
of each level and adds the two drops of each supply net. It fails when
either report is missing or was written by a run that left out the ``ir``
check.

Spare modules
-------------

``checks-spares`` reads the routed DEF of each level with the kit's LEF
sizes (and the slice's abstract for the top). It runs both levels, each
with a log of its own, even when the slice fails. A spare cell is named ``spare_<level>_<module>_<kind><index>``,
and a module is complete when it holds its 26 cells (four each of
``SDFHx1``, ``NAND2x1``, ``NOR2x1`` and ``INVx1``, two each of ``AOI22x1``,
``OAI22x1`` and ``BUFx2``, one ``XOR2x1``, one ``XNOR2x1``, one
``TIELOx1`` and one ``TIEHIx1``, all RVT), each ``FIXED`` in the DEF,
with every input on the module's own tie net (the NOR2 and OAI22 inputs
on the tie-high net, all others, the flops' clock pins too, on the
tie-low net). A module's centre is the centre of its cells' bounding box, and a cell's
distance is taken from its own centre.

Taps, fillers, decaps and the spare cells themselves are not measured.
In the slice every other standard cell must lie within 25 um of a
module's centre. In the top the rule holds for the cells whose centre
lies in the ``top_logic`` region. Each of the 16 station regions (the
first station of a slice, and the parts of its second station taken
together) must hold exactly one module wholly inside its boxes, named
``st<slice>f`` or ``st<slice>s``. The farthest member of each station's
groups from that module is reported and not held to a limit, since a
second station spans well over 100 um of the channel. The cells in the
channels, outside the logic column and the stations (clock trunk and
repair buffers), are counted with their worst distance and are not held
to the rule either.

Note that the DEF writer gives ``FIXED`` for the database's ``FIRM``
status as well, so the check cannot tell the two apart.

The tie rule failed on the first spare layout of release 1.2, whose
flops' clock pins had been left open (96 pins in the slice), and passes
since they are tied (r29).

Failing inputs
--------------

``make checks-selftest`` runs each check on a bad input and passes only
when the check fails with the expected miss. The inputs stand in
``tests/cases/checks``, and the ECO case's in ``tests/cases/eco``. The
flat cases run on the routed views with an SDC or a parasitics file that
is wrong on purpose, so they need both levels routed. The spare case
writes its copy of the routed top's DEF with
``tests/cases/checks/cut_spare_module.py`` when it runs, and removes it
afterwards, as the SRAM case does with its copy of the slice netlist.

=============================  ======================================================
Case                           Bad input
=============================  ======================================================
``flat-timing-uncertainty``    400 ps of setup and 150 ps of hold uncertainty
``flat-timing-missing-spef``   a slice parasitics file that does not exist
``flat-timing-wrong-spef``     the slice's parasitics given as the top's
``flat-timing-no-srams``       the routed slice netlist with each SRAM replaced by an
                               empty module that drives its outputs low, written by
                               ``tests/cases/checks/drop_srams.py``
``flat-clock-slice-load``      300 fF more on the clock pin of a far slice
``utilization-crowded``        a small core filled to 78%
``channels-wide``              the east column moved 8 um further east
``thresholds-fast-cells``      a slice netlist with half its cells in SLVT
``ir-split-over``              a top drop of 2.2% beside a slice drop of 0.4%
``ir-split-not-run``           a top report without the ``ir`` check
``link-latency-short``         a link bench run that expects 3 cycles
``spares-station-cut``         the routed top with the module of slice 3's second
                               station taken out
``eco-held-net-moved``         the ECO stage's comparison of held nets, given a
                               result in which a held net's wire moved by 36 nm
                               (``tests/cases/eco``)
=============================  ======================================================
