Bus plan
========

Every bus between the top and the slices is registered on both sides of
the partition edge and runs in the channels between partitions, on the
top's layers. No slice carries a feedthrough. This chapter gives each bus
its width, layers, stations and latency.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 18 22 8 10

   * - Bus
     - Width
     - Direction
     - Layers
     - Stations
     - Latency
     - Route
   * - request link (``req_``)
     - 2 x 32 lane bits and ``rst_n``, 65 a slice, 520 in all
     - top to each slice
     - top M1 to M7, M6 and M7 over the slices, slice pins on M5
     - 2 in the top, the last beside the slice's pins in the channel, then
       the slice input register
     - exactly 4 cycles
     - channel
   * - response link (``rsp_``)
     - 16 + 2 + 1 + 1 + 1 + 1 = 22 a slice, 176 in all
     - each slice to top
     - as the request link
     - the slice output register, then 2 in the top, the first beside the
       slice's pins in the channel
     - exactly 4 cycles
     - channel
   * - reset
     - 1 a slice, carried with the request link
     - top to each slice
     - as the request link
     - registered at the west edge, then the request link's stations
     - as the request link
     - channel
   * - scan
     - 16 chains in, 16 out, and ``scan_en``
     - top through the slices in floorplan order
     - top M1 to M7 between neighbouring slices, slice pins on M5
     - none, each hop runs from a slice's last scan flop to the next one's
       first
     - not timed in func, one 10 ns shift cycle a hop
     - channel
   * - clock
     - 1
     - ``clk`` pin to the eight slice clock pins and the top's logic
     - spine and tree on M6 and M7 in the central channel, slice pin on M5
     - none, clock buffers only
     - 600 ps to any sink (the specification), 400 ps to a slice pin (the
       plan)
     - channel
   * - query port (``qry_``)
     - request 64 + 2, response 64 + 2
     - planner to top and back
     - top M1 to M7, pins on the west edge
     - skid register in ``omu_qry``, output registers in ``omu_rsp_merge``
     - valid/ready
     - top logic
   * - ray stream (``ray_``)
     - 128 + 2
     - front-end to top
     - top M1 to M7, pins on the west edge
     - input register in ``omu_ray_in``
     - valid/ready
     - top logic

Links and stations
------------------

The request link of one slice has two 32-bit lanes (older lane 0, younger
lane 1) and the staged reset. The response link carries the response
entry (16 bits), the credit return (2), and the ready, idle, map-full and
response valid bits. The formats are given in the chapter Interface.

Each station (``omu_link_stage``) holds the request and the response
registers of one slice, so a slice's links have two stations, the first
on the way from the crossbar and the second beside the slice's pins. Both
links take exactly 4 cycles, the same for every slice. On the request side
the four register stages are the two stations, the slice's input register
and the write into its input queue. The response side mirrors it from the
slice's output register through the second and then the first station to
the response merge.

The stations of each link are fenced by the top's station script in the
central channel. The channel between the slice rows is cut into four bands:
from south to north, the second stations of the south row beside their
pins, the first stations of the south row, the first stations of the north
row, and the second stations of the north row beside their pins. A second
station spans its slice's link pins, in parts of up to eight flops, each
over the pins it serves. A first station stands halfway between the
crossbar at the east side of the top logic and its slice's pins, and spans
half as much, so the two hops of every bit are about equal. Near slices
carry the same stations as far ones, so every slice has the same number of
stages and the same last hop.

.. include:: generated/bus_plan_stations.inc

Each hop between stations is a buffered wire within one cycle, and the
last hop, from a second station to its slice's pins, is a few microns. The
chapter Integration gives the flat slack of the paths through each slice's
link pins, measured on the same layout.

At the west end of the central channel all eight links pass, 8 x (65 + 22)
= 696 wires. The 12 um channel has 12 / 0.048 = 250 M4 tracks and
12 / 0.064 = 187 M6 tracks that run along it, fewer than the wires, so
the links also use the M6 tracks over the slices, which the top owns.
Each slice row offers 136.69 / 0.064 = 2,135 of them, less about a tenth for
the top's M6 straps. The slice's abstract closes only M1 to M5, which the
read-back of the hand-off views checks, so these tracks stay the top's.

The station flops (2 x 87 for each slice, 1,392 in all) take about 500 um2
as scan flops, a small part of the central channel's 12 x 756 = 9,072 um2. In front of each column the channel holds
the last stations of two slices, 174 flops or about 65 um2, in a segment
of 180 x 10 um between the slices' halos.

The figures above are written by ``scripts/station_figures.py`` from the
top's routed DEF and the slice's abstract. After a new layout, ``make
doc-figures`` writes them again, as the chapter Integration describes.

Channels, not feedthroughs
--------------------------

Every slice port is registered inside the slice, and every station sits on
the top's side of the cut. No combinational path crosses a partition edge,
and each crossing is one short hop from a station flop to a slice
register, or back.

This follows the view of performance-driven partitioning with retiming in
Cong and Wu, "Global Clustering-Based Performance-Driven Circuit
Partitioning", section "Partitioning with Retiming". There a connection
between blocks costs more delay than one inside a block, and a path's
delay is counted against the registers placed along it, so that the
registers decide how much of the crossing cost falls into one clock
period. Placing a register on each side of every cut leaves each crossing
alone in its cycle, with no logic before or after it, and the stations cut
the long distance into equal hops. A feedthrough would
instead put the far slices' long wires through the near slices, and since
all eight slices are one instance, every slice would carry those ports in
the same pin positions. The channels avoid both.
