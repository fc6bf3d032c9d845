Rate of the one-at-a-time hand-over, and lanes with no update
=============================================================

A slice hands its updates to the descent one at a time after a
configuration whose clamp limits leave out a value that the map can hold
(chapter Interface, section Updates inside a slice). Release 1.3 mended
merged updates that way, but the rate in that state had not been
measured, and the slice bench sent lanes with no hit and no miss under
narrowed limits without checking them. Both were taken up at commit
9d8c96e, on the RTL of release 1.3 (c90cb40), in the top-level and slice
benches at 8 descent contexts. The simulator is the one that sign-off's
bench uses.

Rate
----

Three cases, written only when ``make_cases.py --only`` names them, send
the workload's frames behind one configuration that keeps the origin in
force, the default increments and the clamp minimum (-512). ``make
handover-rate`` runs them with no floor beside the listed workload run.

============  =======================  ==================  ======  ======
Case          Clamp maximum            Updates per kcycle  Cycles  Share
============  =======================  ==================  ======  ======
workload      +896, no configuration   2,230               19,142  100.0%
handoverrate  +700, one at a time      1,614               26,441  72.4%
defaultrate   +896, merged             2,174               19,636  97.5%
widerate      +1,000, merged           2,176               19,612  97.6%
============  =======================  ==================  ======  ======

::

   handoverrate   -512 to +700, one at a time         1614    26441     72.4%
   handover_rate: PASS

The two merged cases differ from the listed run by their one packet
ahead of the frames, not by the configuration. In scratch copies of the
defaultrate stream, one more frame end ahead of the frames gave 2,174,
one discarded reserved packet 2,201, two or four configurations 2,230
and three 2,174. The narrowed case stayed at 1,611 to 1,614 whatever led
it. So the listed run's margin over the 2,000 floor depends on when the
frames start, and can be 8.7% rather than 11.5%. The interface chapter
now gives both figures.

The rates are measured on the RTL in the sign-off bench's simulator only,
not in the team's simulator or on a netlist, and no run holds the
hand-over rate to a bound.

Lanes with no update
--------------------

The request link carries 1 to 4 updates in a lane (chapter Interface,
section Request link), so the documents give no result for a lane with no hit
and no miss, and the top never sends one. The slice bench does. Under the
default limits its map already held such a lane to mark the voxel
observed with its value kept. A new section of the slice bench narrows
the clamp maximum to +500 and sends such lanes beside real updates: in
the same leaf group, one cycle after a real lane of the same voxel, 40
back to back, and a frame of them alone. It stops the bench unless every
credit comes back and the slice is idle within 4,000 cycles, and it
checks that the real updates read as applied one by one (194, 116 and
398, where merged counts give 488 and 500).

The voxels that such lanes name are read and printed, with no expected
value. In the hand-over state the slice takes such a lane as an update
with a delta of 0: an unknown voxel becomes observed at 0, +218 stays,
and +896, outside the limits, is clamped to +500. Since the order inside
a frame is free, such a lane can also be taken ahead of a real update of
the same voxel. With 16 contexts one build read 92 where the others read
194, because the empty lane clamped +896 to +500 before four misses.
These prints are a record, not a reference.

The check was seen to fail on two scratch copies of the bench, which
were not committed: with its expected clamp maximum left at +896
("voxel 19084 reads 0x40c2 (194), expected observed leaf in 488..488")
and with one credit held back ("not idle 4000 cycles after the last lane
(idle 1, 23 of 24 credits back)"). ``make handover-rate`` failed as it
should on a copy that held handoverrate to a floor of 1,700, and on one
that read no figure.

``make unit-slice`` passed 5 of 5 and ``make bench`` 12 of 12. A change of
the top-level testbench's default floor from 1,582 to the specification's
2,000 updates per kcycle failed sign-off's lock check, since that
testbench is the specification's own file, and was taken back. The
default serves only a run without ``+updates_floor``, and both run lists
pass ``+updates_floor=2000``.

Open
----

* The slice bench's older check holds a lane with no update under the
  default limits to marking its voxel observed, which the documents do
  not give.
* No whole sign-off ran on these bench changes in this record; see the
  runs table for the next one.
