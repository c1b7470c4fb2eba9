.. ---------------------------------------------------------------------------
.. part_flow_1.rst  First partition layouts of the real RTL
.. ---------------------------------------------------------------------------

==============================
Partition flow on the real RTL
==============================

The first synthesis of the whole partition gave 77,890 cells (12,434
registers, 15,980 um2) against the 27,000 planned. The lane array's check
state (432 checks of 19 bits) and its read and update networks, which
let any edge reach any row of either round with any rotation, account
for about 70,000 of them. The outline was therefore derived again from
the synthesized area: 175.7 x 183.6 um (3254 sites by 680 rows) for
52.5 % of cells and macros after the scan swap.

The table below gives the committed RTL's run (make part, 8 threads,
about 4.5 minutes from synthesis to timing views).

======================  ========  ========  =========  ======  ======
Stage                   WNS (ps)  TNS (ps)  Hold (ps)  Cells   SLVT
======================  ========  ========  =========  ======  ======
3_place                 -118.0    -6,542    -6.2       87,995  21.2 %
4_cts                   +7.0      0         +10.0      92,736  9.9 %
5_1 global route        -21.9     -3,827    -1.4       92,736  9.9 %
5_route                 +62.1     0         +10.7      94,260  26.7 %
6_final                 +61.9     0         +10.8      94,260  26.7 %
======================  ========  ========  =========  ======  ======

Two changes decided the result. Chains stitched by location after
global placement and ordered by clock leaf after the tree cut the hold
buffers from about 7,900 to 1,608. Plain timing repair took SLVT to
42 to 52 % of cells, so repair first runs without SLVT, then with it,
and then returns the SLVT cells with most slack to LVT down to 27 %.

The worst paths at placement run from ``u_engine.u_array.s2_read_select``
and ``s2_own_tag`` to ``s3_posterior`` (about 30 logic levels behind a
high-fanout select) and from ``u_commit.capture_low`` to ``cor_data``.
The first placement misses the plan's 5 % bar, which is listed as open.
