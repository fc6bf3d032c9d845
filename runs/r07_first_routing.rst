First routing of both levels
============================

The slice netlist of 31,273 cells was taken through its clock tree,
global and detailed routing, fill, GDS and the hand-off views, and then
the top on the routed slice's abstract and views. The work tree stood on
commit dd18ddf with the routing stages added but not yet committed; they
were committed with the changes below.

Slice
-----

The slice routed with no violation in 80 s, and the sign-off command
then ran in full on it (about 25 minutes). Every check passed but two,
and the rest of the failures were pending rows that no longer failed:

::

   OPEN  structure    fail unread_input: 2 unread inputs not listed under
                      [[allow]] what = "unread_input": req_lane1[28], req_lane1[29]
   OPEN  electrical   fail port_buffers: 76 ports meet logic with no buffer
                      or pad between: req_lane0[0], req_lane0[10], ...

Lane 1 never carries a marker kind, and its payloads end at bit 27, so
its bits 29:28 are read by nothing. They are listed under ``[[allow]]``
with that reason. The input ports of lane 0 drive the slice's input
registers with no buffer, so the placement stage now buffers every port
but the clock before global placement.

============================  ===========
Figure (sign-off)             Value
============================  ===========
setup slack, worst corner     +53.7 ps
hold slack, worst corner      +11.1 ps
clock latency, skew           192.7 ps, 15.1 ps
utilization                   50.7%
power (typical corner)        18.7 mW, 12.2 mW of it in the SRAMs
static IR drop                0.43% (limit 0.75%)
mutants caught                86.7%, control logic 85.0%
============================  ===========

The SRAMs' power comes from their Liberty view, which gives more than
the 8.4 mW that the specification assumes for one slice, so the drop is
not understated.

Top
---

The first global routing of the top failed. Its timing report read a
setup slack of -1,417.7 ps, all of it from ``scan_en`` into the slices'
scan enable pins, because the routing stage read the func SDC with
``scan_en`` free and did not hold it low as the placement stage does.
Design repair on the global routes then found 8,849 long wires and 5
slew misses, inserted 25,441 buffers, and the incremental route failed
with GRT-0232, up to 313% of capacity in the middle of the central
channel. With ``scan_en`` held low the routed top missed setup by only
0.07 ps before any repair, and two slew misses remained.

The routing stage now repairs and reports setup with ``scan_en`` low
and repairs hold with it free, as placement does, and the top skips
design repair on the global routes.

===============================  ===================  ======================
Top, slow corner unless named    First global route   After the fix
===============================  ===================  ======================
setup WNS                        -1,417.7 ps          +89.1 ps (extracted)
setup TNS                        -1,113 ns            0
hold WNS, fast corner            \-                   -8.2 ps (extracted)
buffers from design repair       25,441               0
overflow                         failed (GRT-0232)    none
router violations                \-                   0
===============================  ===================  ======================

The -8.2 ps of hold at the fast corner led to the ECO stage on the
routed database. The top's sign-off run had not been made at this point.

After the port buffers
----------------------

With the port buffers in place, the slice's detailed routing took
400 s and left one short on M3 at the top corner of the 2 um channel
between bank 2's pin edge and the logic rows (107.2, 84.0 um). Routing
the two nets again left a short at the same corner. The SRAM halo was
raised from 2 to 3 um.
