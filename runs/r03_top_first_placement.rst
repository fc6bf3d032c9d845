First placement of the top
==========================

The top netlist of 19,921 cells was placed with the slice's first abstract
(168 x 116 um) by the flow of commit d124af7, with no timing repair. The
result was a WNS of -671 ps and a TNS of -172 ns at the slow corner. The
worst paths are the long request and response wires between the top's
logic and the far slices, left unbuffered without repair.

The trial clock tree reached the slices in 1,013 to 1,606 ps. The tree
builder drove the far slices over about 600 um of unbuffered wire (580 ps
in one stage), and a buffer distance made it worse. The spine along the
central channel that the plan asks for has to be built by the flow's own
script, with its buffers placed along the channel.
