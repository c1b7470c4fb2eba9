.. ---------------------------------------------------------------------------
.. place_repair_1.rst  Setup repair at placement, both levels
.. ---------------------------------------------------------------------------

======================================
Setup repair at placement, both levels
======================================

1 Change
========

The placement stage of both levels ran only electrical repair, so the
first placed timing was the synthesized netlist's: -118.0 ps at the
partition and -673.1 ps at the top, against the plan's bar of -56 ps
(5 % of 1.111 ns) with scan flip-flops, clock gates, 5 % OCV, the 10 %
SRAM derate and 30 ps of uncertainty in. The clock tree stage then
repaired setup from there.

Placement now repairs setup with ideal clocks, by the same rounds as the
tree stage (first without SLVT, then with SLVT and a return of the
SLVT cells with most slack to LVT down to the 28 % share). Hold is left
to the tree stage.

The repair may leave a hold buffer in front of a scan output port. The
chain stitch after the tree took only a port buffer there and stopped,
so it now takes a hold buffer there too.

2 What the placement misses were
================================

Partition
    The worst paths ran from ``u_engine.u_array.s2_row_select`` through
    about 35 logic levels, four full adders among them, to
    ``s3_total``: 1,175 ps of data against 1,058 required. Sizing,
    buffering and threshold swaps close them (+7.2 ps) without RTL
    change; the share of SLVT cells falls from 21.2 % to 10.4 %, since
    the repair returns synthesis's SLVT cells where slack allows.

Top
    The worst path was the ``core_rst_n`` input to the first stages of
    the reset synchronizers, under its 1.111 ns maximum delay: one port
    buffer drove the reset across the die (1,048 ps). Buffering ends it.
    The worst path at placement is now -12.6 ps.

3 Figures
=========

Both rows come from ``make part`` and ``make top`` at 8 threads on the
committed flow; each level's final DEF was built twice, in two build
folders, and came out byte for byte the same.

Partition
---------

======================  ========  ========  =========  ======  ======
Stage                   WNS (ps)  TNS (ps)  Hold (ps)  Cells   SLVT
======================  ========  ========  =========  ======  ======
3_place, before         -118.0    -6,542    -6.2       87,995  21.2 %
3_place                 +7.2      0         -6.3       89,846  10.4 %
4_cts                   +1.0      0         +10.0      93,719  8.6 %
5_1 global route        -16.9     -1,685    -7.2       93,719  8.6 %
5_2 global route        +40.3     0         +9.4       96,231  26.6 %
5_route                 +59.4     0         +10.3      96,345  26.6 %
6_final                 +59.3     0         +10.3      96,345  26.6 %
6_final, before         +61.9     0         +10.8      94,260  26.7 %
======================  ========  ========  =========  ======  ======

Setup is at SS and hold at FF, as the flow reports them. Global routing
overflows its gcell edges by 56 tracks (61 before); detailed routing
ends with no violation.

Top
---

======================  ========  ========  =========  ======  ======
Stage                   WNS (ps)  TNS (ps)  Hold (ps)  Cells   SLVT
======================  ========  ========  =========  ======  ======
3_place, before         -673.1    -1,517    +20.5      --      --
3_place                 -12.6     -17       +20.4      14,088  3.0 %
4_cts                   -42.6     -114      +2.1       14,585  3.3 %
5_route                 +33.2     0         -1.5       14,860  3.2 %
6_final                 +53.2     0         +2.8       14,860  3.2 %
7_eco                   +53.2     0         +11.3      15,611  3.0 %
7_eco, before           +100.2    0         +11.6      16,472  --
======================  ========  ========  =========  ======  ======

The tree stage's miss (-42.6 ps) and the final worst path (+53.2 ps)
are both a partition's ``scan_out`` to the top's ``scan_out`` port in
the func constraints, whose 450 ps output delay is timed against the
farthest leaf of the top's tree. The repair at global route closes it.

4 Open
======

The partition's first placement now meets the plan's bar, so the item
that listed it is closed. The own checks and both levels' sign-off runs
on these layouts are recorded in their own records.
