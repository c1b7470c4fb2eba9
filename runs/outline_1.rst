.. ---------------------------------------------------------------------------
.. outline_1.rst  Partition reshaped for a 1.2 : 1 die
.. ---------------------------------------------------------------------------

====================================
Partition reshaped for a 1.2 : 1 die
====================================

1 Change
========

The partition kept the 1 : 1.045 aspect of the first plan, so the die
came out at 1.14 : 1 (447.4 x 391.2 um) against about 1.2 : 1. The
partition's area is fixed by 52% utilization, but its aspect is free.
At 3,364 sites by 664 rows (181.656 x 179.280 um, 32,567 um2) the die
becomes 459.324 x 382.590 um: 1.201 : 1 and 175,733 um2, under the
limits' goals of 32,600 and 176,000 um2. The derivation is in the
datasheet, section 9 (Floorplan).

The floorplan check now measures the die area of each level against its
goal and the top's aspect (accepted from 1.18 to 1.22 : 1). On the old
top layout it failed as intended::

    FAIL  die aspect                   1.144 : 1, accepted 1.18 to 1.22 : 1

and the bad partition case (a 200 x 200 um die) fails the area rule::

    FAIL  die area                     200.000 x 200.000 um = 40,000 um2, at most 32,600

The top's IR estimate now draws the partition's measured 90.5 mW in
place of the planned 60 mW.

2 Result
========

Both levels were rebuilt from the floorplan on with 8 threads, from the
commits that follow 87bab2a. Every floorplan rule passes on both levels
(macro columns, DEM pair, ring, 14 um pin clearance, south pin groups,
channel 11.88 um, PHY on the spine). The table gives the flow's own
figures, setup at SS and hold at FF.

==============================  ==================  ==================
Figure                          Before (1.14 : 1)   After (1.20 : 1)
==============================  ==================  ==================
Partition outline (um)          175.716 x 183.600   181.656 x 179.280
Die (um)                        447.444 x 391.230   459.324 x 382.590
Die aspect                      1.144 : 1           1.201 : 1
Partition 3_place setup (ps)    +7.2                +2.1
Partition 6_final setup, hold   +59.3, +10.3        +39.6, +9.9
Partition cells                 96,345              94,418
Partition SLVT share            26.6%               26.5%
Partition overflow at route     56 tracks           105 tracks
Partition router violations     0                   0
Top 3_place setup (ps)          -12.6               +2.1
Top 7_eco setup, hold           +53.2, +11.3        +103.8, +11.0
Top cells                       15,611              16,915
Top IR estimate, VDD / VSS      --                  3.8 / 8.8 mV of 0.63 V
==============================  ==================  ==================

The wider partition has more congestion at global route (105 tracks of
overflow in incremental routing, against 56), which the detailed router
cleared.

The top's hold ECO on the routed database inserted 1,327 hold buffers.
The routed top had 1.1 ps of hold at FF, and the ECO's margin of 4 ps
(the difference seen between the flow and sign-off) took in every path
whose hold lay below it, most of them in front of spine-station and
merger registers. This adds 0.1% of cell area, and the router ended
with no violations.

The datasheet's size plan (section 10) is derived from this run. The
split of the final layouts' cells into units was made once, by tracing
each gate's fan-out to the registers of a unit and grouping the cells
that layout adds by the names that repair and the clock tree give them.
That analysis is not part of the repository. The size check, which is,
counts each level's placed cells and holds them to the plan::

    PASS  partition cells      94,418 cells, plan 94,500 +/- 10% (85,050 to 103,950), -0.1%
    PASS  top cells            16,915 cells, plan 17,100 +/- 10% (15,390 to 18,810), -1.1%
    PASS  block cells          394,587 cells, plan 395,100 +/- 10% (355,590 to 434,610), -0.1%

On two small bad layouts it fails as intended::

    FAIL  partition cells      9 cells, plan 94,500 +/- 10% (85,050 to 103,950), -100.0%
    FAIL  block cells          39 cells, plan 395,100 +/- 10% (355,590 to 434,610), -100.0%

3 Not checked here
==================

The sign-off runs of both levels on this layout are recorded separately.
