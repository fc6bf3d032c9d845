Integration
===========

Aquamarine-OMU is delivered as a hardened top level, ``omu_top``, of
828 x 268 um, with eight instances of the hardened slice ``omu_slice``
inside it. You place it as one macro with its west edge against the depth
front-end and the fabric bridge. This chapter lists what you receive and
what the unit expects from the chip around it.

Hand-off views
--------------

The Makefile builds every view from the repository and the installed
tools. Built views are written under ``build/`` and are not committed.

=================  =====================================  ============================
View               ``omu_top``                            ``omu_slice``
=================  =====================================  ============================
GDS                merged with the slices' GDS            own layout and the macros
LEF                abstract with pins and obstructions    abstract used by the top
Liberty            SS, TT and FF corners                  SS, TT and FF corners
netlist            final netlist, slices as cells         final netlist
SPEF               per corner                             per corner
SDC                func and shift                         func and shift
=================  =====================================  ============================

The SDC of each level holds its clock, uncertainty, derates and port
budgets by mode. The budgets are given in the chapter Port budgets. Timing
figures that rest on the banks and bitmaps are estimates, because those
macros have only a typical view and carry a 10% derate.

Pins
----

All signal pins of ``omu_top`` are on the west edge, 299 in all over its
260 um of usable edge, on M4. The clock pin ``clk`` is at the middle of
the edge, 134 um from the south corner.

==============================================  ====  ====================
Pins                                            Bits  Budget (func)
==============================================  ====  ====================
``clk``                                         1     clock
``rst_n``                                       1     470 ps in
``ray_valid``, ``ray_data``                     129   470 ps in
``ray_ready``                                   1     470 ps out
``qry_req_valid``, ``qry_req_data``             65    590 ps in
``qry_rsp_ready``                               1     590 ps in
``qry_req_ready``, ``qry_rsp_valid``,           66    640 ps out
``qry_rsp_data``
``stat_idle``, ``stat_map_full``                2     470 ps out
``scan_en``, ``scan_in``                        17    470 ps in, 2.0 ns
                                                      in shift
``scan_out``                                    16    470 ps out, 2.0 ns
                                                      in shift
==============================================  ====  ====================

Every output is driven by a register. ``ray_ready`` and ``qry_req_ready``
depend on no input of the same cycle.

Clock
-----

The unit has one clock, ``clk``, at 1.176 ns in func mode and 10 ns in
shift mode. Its tree reaches every flop and SRAM clock pin of both levels
within 600 ps of the ``clk`` pin, with at most 100 ps of skew, at the slow
corner.

The unit's neighbours share its tree root. Port budgets count from the
mean clock arrival at the unit's registers, so you must clock the
registers that launch into the unit and capture from it at about the same
insertion delay as the unit's own, taken from the shared root. The mean
arrival at each corner is given in the unit's timing report.

Reset
-----

``rst_n`` is synchronous and active low. Your reset controller must
deassert it in the ``clk`` domain, because the unit has no reset
synchronizer. During reset and until every slice has rewritten its free
bitmap, ``ray_ready`` and ``qry_req_ready`` are low and ``qry_rsp_valid``
is low. Wait for ``ray_ready`` and ``qry_req_ready`` to rise rather than
counting cycles. Reset clears the map, the configuration and the status,
and drops everything in flight.

``scan_en`` must be low in func mode and high throughout shift.

Link latencies
--------------

Inside the unit, each request link takes exactly 4 cycles from the
crossbar to a slice's input queue and each response link exactly 4 cycles
back to the response merge, equal for every slice. A query is answered at
the slice's pins exactly 12 cycles after it reaches the slice's input
register. Responses leave the unit in the order of their requests, and the unit holds up
to 16 responses while you keep ``qry_rsp_ready`` low.

Power
-----

The supplies are ``VDD``, at 0.63 V at the slow corner, and ``VSS``.

============  ==============================================================
Layer         Use
============  ==============================================================
M1, M2        slice cell rails
M5            slice straps and the slice's supply pins
M6, M7        top straps, joined to the slices' M5 straps
M8, M9        top mesh and the unit's supply pins
============  ==============================================================

The unit expects the SoC's bump array over it, one bump per rail every
50 um, with feed points along the M9 straps under each 16 um bump pad. The
static drop is budgeted at 2.5% per rail, 1.75% from the bumps to the
slice pins and 0.75% inside the slices. The SRAMs take about 67 mW (2.0 mW
per bank and 0.4 mW per bitmap) on top of the logic.

What you provide
----------------

* The clock at ``clk`` from the shared tree root, with your registers on
  the unit's ports clocked near the unit's mean arrival.
* Drivers and loads within the port budgets, taken as a
  ``BUFx4_ASAP7_75t_L`` driver and 5 fF of load at every port.
* A synchronous ``rst_n`` from the reset controller, and ``scan_en`` held
  low in func mode.
* The bump array over the unit, one bump per rail every 50 um, and the
  M9 connection to it.
* Routing space on the west edge for 299 signal pins.
