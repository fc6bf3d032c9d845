r38: metal-only ECO trial on release 1.3's base
===============================================

The metal-only ECO stage (chapter Layout flow, Metal-only fixes) had been
tried only on release 1.2's base (r31), and its patches named that
base's cells. New patches in ``eco/trial/`` (commit 06e5054) name cells of
release 1.3's base, and the trial ran on a copy of r35's build, whose
GDS equals ``eco/base.sha256``. Both patches leave the function as it is.
The trial's layouts are not released.

Patches
-------

========  ===================================================================
Level     Change
========  ===================================================================
slice     net ``_12592_`` goes through inverters 1 and 2 of module m04, and
          its load ``_51941_/C2`` moves to the second inverter's output;
          flop 0 of m04 is clocked at the leaf net ``clknet_leaf_79_clk``,
          loaded from the register ``u_alloc.free_bit_q[0]``, and put
          into chain 11 behind that register, with its scan enable on that
          chain's enable net
top       net ``_13399_`` goes through inverters 1 and 2 of module m14 to its
          load ``_34075_/A1``; flop 0 of m14 is clocked at the leaf net
          ``clknet_leaf_50_clock_logic_delay_4_clock``, loaded from the
          register ``u_rsp_merge.entry_filled[8]``, and put into its chain
          behind that register
========  ===================================================================

The nets and registers were chosen by a scratch session of the router
that listed, near each module, nets of two or three pins with over 800
ps of setup slack at the slow corner and chain links that run straight
from one flop to the next. In release 1.2's top every link near m14 ran
through a hold cell, so its spare flop stayed out of the chains. Near
the same module of release 1.3 several links run straight, so the top's
spare flop now joins a chain too.

The stage cleared dont_touch on the four spare inverters that it edited
and kept it on the other 526 slice and 729 top cells that hold it.

Rerouted nets
-------------

The comparison of ``flow/eco_splice.py`` found every other net's pins and
wiring, and every cell, pin, region and supply wire, as in the base:
48,866 held nets in the slice and 48,957 in the top.

=====  ============================================  ====  =========  ====  =========
Level  Net                                           Pins  Wire (um)  Vias  Base (um)
=====  ============================================  ====  =========  ====  =========
slice  ``_05130_`` (register output, new D and SI)   9     29.94      30    26.13
slice  ``_12592_``                                   2     1.75       4     0.68
slice  ``clknet_leaf_79_clk``                        49    66.48      154   66.29
slice  ``eco_trial_inverted``                        2     0.05       2     new
slice  ``eco_trial_restored``                        2     2.23       6     new
slice  ``eco_trial_scan``                            2     7.85       7     new
slice  ``net3079`` (chain 11's scan enable)          28    36.17      74    32.99
slice  ``spare_slice_m04_tielo_net``                 37    12.66      56    14.01
top    ``_09547_`` (register output, new D and SI)   7     12.42      20    5.33
top    ``_13399_``                                   2     0.95       6     0.83
top    ``clknet_leaf_50_clock_logic_delay_4_clock``  25    60.79      103   61.35
top    ``eco_trial_inverted``                        2     0.22       4     new
top    ``eco_trial_restored``                        2     0.23       4     new
top    ``eco_trial_scan``                            2     6.08       7     new
top    ``net4144`` (the chain's scan enable)         22    61.52      80    62.89
top    ``spare_top_m14_tielo_net``                   37    10.81      59    13.51
=====  ============================================  ====  =========  ====  =========

The router added no violation. The slice's router report keeps the one
marker of its base, an M4 spacing between the obstructions of two
abutting SRAMs (``u_bank_1`` and ``u_bank_2``), which sign-off's DRC does
not count. No filler or antenna repair was needed.

Sign-off of the results
-----------------------

``signoff run signoff/omu_slice_eco.toml -j 4 --record`` and ``signoff
run signoff/omu_top_eco.toml -j 3 --record`` (``patch = "trial"``) ran
side by side in the checkout of the trial, at commit 8ffbca5, beside the
release runs of r39. The top's levels check read the base slice's PASS of
r35 on the same slice GDS. Both gave SIGNOFF PASS, and their figures
replace release 1.2's trial rows ``omu_slice_eco`` and ``omu_top_eco`` in
``runs/signoff.csv``, so a later fix's sign-off is compared with them.
They took 57 and 141 minutes.

::

   SIGNOFF PASS omu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS omu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=====  =====================  =====  =======  =======  =====  =============  ==================  ==================
Level  Kept                   Added  Removed  Resized  Moved  Nets rerouted  Setup, base / ECO   Hold, base / ECO
=====  =====================  =====  =======  =======  =====  =============  ==================  ==================
slice  ports, pins, pin       0      0        0        0      8              +64.2 / +64.2 ps    +13.1 / +13.1 ps
       order, outline, base
       layers
top    the same, and layers   0      0        0        0      8              +81.6 / +80.4 ps    +23.1 / +22.4 ps
       V7 to M9
=====  =====================  =====  =======  =======  =====  =============  ==================  ==================

The top's DRC run counted 295,374 markers in the rules that stock blocks
break too, three fewer than the base's in r39, which sign-off does not
judge. A first slice run, started before the top-level testbench was put
back as the specification gives it, failed the lock check alone and was
run again.

Against the base
----------------

``make eco-metal-checks ECO=trial`` ran flat timing, the clock split and
the scan shift on both trial results, and ``make checks-flat-timing
checks-flat-clock`` the same checks on the base in the same build:

=========================================  =================  =================
Figure                                     Base               Trial
=========================================  =================  =================
flat setup, worst over modes and corners   +54.7 ps           +54.7 ps
flat hold, worst over modes and corners    +13.4 ps           +13.4 ps
flat func setup at the fast corner         +253.7 ps          +253.5 ps
``scan_en`` settle, slow / fast            1,922.7 / 977.4    1,922.7 / 977.4
flat insertion delay                       590.8 ps           590.8 ps
flat skew                                  86.9 ps            86.9 ps
clock to the slice pins                    369.2 to 393.7 ps  369.2 to 393.7 ps
inside a slice, latest register            196.2 to 197.0 ps  196.2 to 197.0 ps
clock sinks, flat                          74,354             74,363
=========================================  =================  =================

The clock sinks rose by the spare flop of each of the eight slices and
of the top. The pins that the patches touched, at the level alone with
the flow's parasitics and the func constraints:

===============================================  ======================  ======================
Pin, corner                                      Base setup / hold (ps)  Trial setup / hold (ps)
===============================================  ======================  ======================
slice ``_51941_/C2``, slow                       +870.9 / +172.2         +834.5 / +200.2
slice ``_51941_/C2``, fast                       +1016.6 / +70.6         +1000.2 / +84.1
slice spare flop D, fast                         tied                    +1052.9 / +47.6
slice spare flop SI, fast                        tied                    +1057.2 / +45.5
slice ``u_alloc.free_bit_q[1]`` SI, fast         +1059.6 / +44.9         +1076.4 / +28.2
top ``_34075_/A1``, slow                         +955.9 / +115.3         +931.2 / +134.0
top ``_34075_/A1``, fast                         +1053.9 / +51.5         +1042.2 / +60.3
top spare flop D, fast                           tied                    +1062.7 / +38.6
top spare flop SI, fast                          tied                    +1067.6 / +35.8
top ``u_qry.head_data[25]`` SI, fast             +1072.8 / +32.1         +1083.1 / +23.2
===============================================  ======================  ======================

The inverter pair and its wire add 25 to 36 ps to each rerouted path at
the slow corner, on paths with over 830 ps to spare. The next flop's
scan input loses 9 to 17 ps of hold at the fast corner, since the spare
flop now drives it from beside it.

The scan shift simulation passed on both trial results: the slice's
chain 11 at 505 flops (504 in the base), and at the top, over eight trial
slices, chain 11 at 4,652 flops (4,644) and chain 2, which holds the
top's spare flop, at 4,646 (4,645).
