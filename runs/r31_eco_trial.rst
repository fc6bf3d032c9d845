r31: trial of the metal-only ECO stage
======================================

The metal-only ECO stage (chapter Layout flow, Metal-only fixes) ran on
scratch copies of both levels' base databases of release 1.2, built at
commit 40210a7 and equal to ``eco/base.sha256``, with the patches of
``eco/trial/`` (commits dce4fcc and 30572a2 of the stage, the sign-off
configurations and the patches; bd3b38b sets the frozen check's layers).
Both patches leave the function as it is. The trial's layouts are not
released.

Patches
-------

========  ===================================================================
Level     Change
========  ===================================================================
slice     net ``_36954_`` goes through inverters 1 and 2 of module m04, and
          its two loads on ``_70257_`` (A2, A3) move to the second
          inverter's output; flop 0 of m04 is clocked at the tree's leaf net
          ``clknet_leaf_111_clk``, loaded from the register
          ``g_port[3].u_update.buffer_owner_q[1]``, and put into chain 11
          behind that register, with its scan enable on that chain's enable
          net
top       net ``_12696_`` goes through inverters 1 and 2 of module m14 to its
          load ``_33103_/A1``; flop 0 of m14 is clocked at the leaf net
          ``clknet_leaf_150_clock_logic_delay_4_clock`` and loaded from a
          register's output net ``_01220_``; its scan pins stay tied, since
          every chain link near the module runs through a hold cell, which a
          metal-only fix cannot add for the two new links
========  ===================================================================

The stage cleared dont_touch on the four spare cells that it edited (two
inverters in each level; the flops carry none), and kept it on the other
526 slice and 729 top cells that hold it.

Rerouted nets
-------------

The comparison of ``flow/eco_splice.py`` found every other net's pins and
wiring, and every cell, pin, region and supply wire, as in the base:
49,536 held nets in the slice and 47,512 in the top. The router left no
violation in either level, and no filler or antenna repair was needed.

=====  =============================================  ====  =========  ====  =========
Level  Net                                            Pins  Wire (um)  Vias  Base (um)
=====  =============================================  ====  =========  ====  =========
slice  ``_07099_`` (register output, new D and SI)    5     4.34       8     2.45
slice  ``_36954_``                                    2     9.49       6     0.43
slice  ``clknet_leaf_111_clk``                        50    54.61      145   55.85
slice  ``eco_trial_inverted``                         2     0.14       4     new
slice  ``eco_trial_restored``                         3     9.99       9     new
slice  ``eco_trial_scan``                             2     2.97       3     new
slice  ``net5070`` (chain 11's scan enable)           23    22.32      52    20.22
slice  ``spare_slice_m04_tielo_net``                  37    13.66      64    16.09
top    ``_01220_``                                    4     2.16       12    1.42
top    ``_12696_``                                    2     12.18      10    0.09
top    ``clknet_leaf_150_clock_logic_delay_4_clock``  12    27.12      51    26.11
top    ``eco_trial_inverted``                         2     0.05       2     new
top    ``eco_trial_restored``                         2     11.75      8     new
top    ``spare_top_m14_tielo_net``                    39    11.21      56    12.93
=====  =============================================  ====  =========  ====  =========

The clock leaf nets were routed again whole, since a new pin joined
them.

Sign-off of the results
-----------------------

``signoff run signoff/omu_slice_eco.toml`` (``patch = "trial"``) gave
SIGNOFF FAIL on the record check alone: ``runs/signoff.csv`` had no row
for ``omu_slice_eco``. Every other check passed, 29 of them, among them
frozen, equivalence against ``patched.v``, rtl, lvs, drc, slack and
clocks.

``signoff run signoff/omu_top_eco.toml -j 8 --record`` gave SIGNOFF
PASS, 30 checks, the levels check reading the base slice's PASS of r30's
build on the same slice GDS; its 18 figures went to ``runs/signoff.csv``
as the ``omu_top_eco`` rows. The slice's configuration then ran again with
``--record``: SIGNOFF PASS, 29 checks, its 17 figures as the
``omu_slice_eco`` rows. Both rows are the trial's, and a later fix's
sign-off is compared with them.

::

   SIGNOFF PASS omu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS omu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's DRC run counted 295,629 markers in the rules that stock blocks
break too, two more than the base's, which sign-off does not judge.

The frozen check, from the base's final DEF:

=====  =====================================================  =====  =======  =======  =====  ==============
Level  Kept                                                   Added  Removed  Resized  Moved  Nets rerouted
=====  =====================================================  =====  =======  =======  =====  ==============
slice  ports, pins, pin order, outline, base layers           0      0        0        0      8
top    the same, and layers V7 to M9 (supply grid only)       0      0        0        0      6
=====  =====================================================  =====  =======  =======  =====  ==============

A first configuration listed every routing layer under the frozen
check's layers, taking the key for the layers that may change. The check
holds the layers that it names unchanged, so it failed the slice trial
on each of its new vias and wires, layer by layer, from M1 to M5. The
slice now holds no layer whole, since its M1 to M5 all carry signals,
and the top holds the supply layers above its signal routing.

Against the base
----------------

Flat timing and the clock split ran with ``make eco-metal-checks
ECO=trial`` on both trial results, against the same checks on the base
(``make checks-flat-timing checks-flat-clock`` on the same build):

=========================================  =================  =================
Figure                                     Base               Trial
=========================================  =================  =================
flat setup, worst over modes and corners   +51.1 ps           +51.1 ps
flat hold, worst over modes and corners    +13.0 ps           +13.0 ps
flat insertion delay                       578.5 ps           578.5 ps
flat skew                                  69.5 ps            69.5 ps
clock to the slice pins                    362.3 to 383.6 ps  362.3 to 383.6 ps
inside a slice, latest register            194.3 to 194.9 ps  194.3 to 194.9 ps
clock sinks, top and each slice            9,603 and 8,038    9,604 and 8,039
slice sign-off setup / hold                +69.3 / +11.6 ps   +69.3 / +11.6 ps
top sign-off setup / hold                   +46.1 / +14.5 ps   +46.8 / +14.5 ps
=========================================  =================  =================

The clock sinks rose by the one spare flop of each level. The pins that
the patches touched, at the level alone:

=====================================  =========================  =========================
Pin, corner                            Base setup / hold (ps)     Trial setup / hold (ps)
=====================================  =========================  =========================
slice ``_70257_/A2``, slow             +948.1 / +102.7            +866.5 / +165.1
slice ``_70257_/A2``, fast             +1047.0 / +43.3            +1011.7 / +72.3
slice spare flop D, fast               tied                       +1068.3 / +34.5
slice next flop's SI, fast             +1077.7 / +26.1            +1084.0 / +20.8
top ``_33103_/A1``, slow               +961.8 / +110.9            +895.5 / +161.0
top ``_33103_/A1``, fast               +1057.2 / +48.9            +1028.9 / +72.9
top spare flop D, fast                 tied                       +1078.5 / +28.8
=====================================  =========================  =========================

The inverter pair and its wire add 66 to 82 ps to each rerouted path at
the slow corner, on paths with over 860 ps to spare.

The scan shift simulation passed on both trial results, with the slice's
chain 11 at 503 flops, and failed on the slice trial's netlist when given
the base's chain list (chain 11: 135 of 256 bits wrong), so the spare
flop is in the chain that the stage's list names.

On the same build, ``make checks-selftest`` passed 12 of 12, the new case
among them: the comparison of held nets, given a result whose held net's
wire moved by 36 nm, fails with ``FAULT held net held has other wiring``.
