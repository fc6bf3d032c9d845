Top sign-off
============

The top was routed on the slice of r08 and the sign-off command ran on
it several times. The slice's GDS stayed the same file through every run
below (the same sum as in r08), so the top's check of the slice's run
holds.

Runs that were stopped
----------------------

A run of the structure, electrical and timing checks alone on the first
routed top found 28 unread query request inputs and 6 pins over the slew
limit:

::

   OPEN  structure    fail unread_input: 28 unread inputs not listed ...: qry_req_data[21], ...
   OPEN  electrical   fail slew/func/SS: 6 pins over; worst _26645_/A 0.3411 ns (at most 0.32)

The query request format leaves bits 47:21 unused and holds bit 63 at
zero, so those inputs are listed under ``[[allow]]``. The slew misses
were long channel nets with one load, 135 um or more from a weak driver.
Design repair on the top's routes would have buffered thousands of nets,
so the ECO now puts one buffer halfway along each net over its limit.

The first whole run was stopped once it had shown two faults:

::

   FAIL  equiv   fail macros: 16 of 664 macro inputs differ from the synthesised
                 netlist: u_slice_0/scan_in[0], ...
   FAIL  lvs     fail gds/cells: 8 cells differ between the GDS and the database:
                 u_slice_4 (omu_slice) is not at its place in the GDS, ...

The top's own scan segment stood ahead of slice 0, so slice 0's scan
inputs came from the top's flops in the layout but from the ports in the
RTL, and an inserted-scan entry can name only ports. The segment now
follows slice 7 (review change 6). The GDS stream placed the four
mirrored slices 124 um too low, because the slice's abstract has no
ORIGIN statement; the stream now reads each block's abstract with its
origin at 0 0, and writes the GDS without timestamps.

The second whole run was stopped on two more:

::

   FAIL  electrical  fail slew/func/SS: 6 pins over; worst u_slice_0/scan_in[10]
                     0.44 ns (at most 0.3197), hold23008/Y 0.4361 ns
   FAIL  slack       fail hold/func/FF: -0.001671 ns, u_xbar.lane1[230]$_SDFF_PP0_/QN
                     to g_link[7].u_first.request_lane1_out[6]$_DFF_P_/D

Hold repair had put delay cells on the scan inputs' long nets after the
slew step, and the ECO's extraction read the station path 12 ps better
than sign-off. The slew step now follows hold repair, and the top's ECO
keeps 20 ps of hold in hand.

Third run
---------

The third whole run, on the layout of commit 1402a2a, ran with
``--record``. Its result is in the table of the README and below.

=================================  ============================
Check (third run)                  Result
=================================  ============================
lock, size, structure, design      pass
equiv, rtl, crossings              pass
placement, grid, routing, lvs      pass
bench, coverage, gatesim           pass
parasitics, slack, corners         pass
clocks, sdc, constrained,          pass
exceptions, macros, power
electrical                         1 pin 1.2 ps over 320 ps
ir                                 VSS 3.32%, VDD 0.95%
drc, levels                        pass
mutants                            23 of 30, listed
goals                              throughput, listed
=================================  ============================

Before and after the fixes:

==================================  ================  ================
Figure                              First whole run   Third whole run
==================================  ================  ================
setup slack, slow corner            +109.2 ps         +43.0 ps
hold slack, fast corner             +2.2 ps           +7.4 ps
pins over the slew limit            6                 1 (0.3212 ns)
slices at their place in the GDS    4 of 8            8 of 8
==================================  ================  ================

The one pin over its slew limit in the third run, 1.2 ps over 320 ps, is
a station flop's input on a net that the ECO's extraction left just under
320 ps. Buffering every top net over about 304 ps in the ECO would cover
the difference between the two extractions; that change has not been
made or run yet.
