.. ---------------------------------------------------------------------------
.. checks_1.rst  Own checks and flat timing of both levels
.. ---------------------------------------------------------------------------

===============================
Own checks and flat timing
===============================

The project's own checks (``make own-checks``) ran on the routed
partition (6_final) and the routed top after its hold ECO (7_eco), as
``make part`` and ``make top`` rebuilt them from commit ``b09aa65``.
They cover what the sign-off command does not measure. The results are
listed below.

=========================  ====================================================  ======
Check                      Result                                                Status
=========================  ====================================================  ======
Floorplan, partition       54.9% utilization after placement, 8 chains, M6       pass
Floorplan, top             11.92 um channels, PHY halo clear, 36 chains, M7/M9   pass
Scan shift                 36 chains, 1,983 shift cycles, no mismatch or X       pass
Four-state simulation      control outputs known 10 APB cycles into reset        pass
SLVT share                 25.7% of 393,512 cells (partition 26.7%, top 3.3%)    pass
PHY supply pin IR          VDD 1.35%, VSS 1.04% of 0.70 V, limit 2%              pass
Flat timing                worst setup +61.9 ps (SS), hold +10.8 ps (FF)         pass
=========================  ====================================================  ======

Flat timing reads both levels' final netlists and extracted parasitics,
each partition copy by ``read_spef -path``, and the top's SDC of each
mode. Its first run failed every corner by up to 431 ps on port paths,
because the script read the SDC before declaring the clock tree built,
so the port budgets counted from the ideal clock edge. With the tree
declared built they count from the mean clock arrival, as at sign-off.
The figures by mode and corner are given below (ps).

======  ======  ===========  ==========  ==================  =================
Mode    Corner  Setup WNS    Hold WNS    Boundary setup WNS  Boundary hold WNS
======  ======  ===========  ==========  ==================  =================
func    SS      +61.9        +24.2       +92.9               +65.6
func    FF      +304.4       +10.8       +304.4              +27.4
shift   SS      +334.8       +24.2       +6,431.9            +65.6
shift   FF      +687.2       +10.8       +6,643.4            +27.4
======  ======  ===========  ==========  ==================  =================

The worst paths lie inside the partitions and equal the partition's own
sign-off figures, so flat reading adds nothing to them. The top's own
sign-off, which times the partitions by their Liberty views, reads
+148 ps setup and +11.1 ps hold. The boundary columns are the worst
paths through the partitions' ports, which the levels' own runs time
only against the port budgets of 0.444 ns each side.

The PHY pin IR figures come from the IR solution of the top's whole
sign-off run (top_signoff_1), with 2 um M9 straps. The four-state simulation ran in
the simulator on the RTL and on both synthesized netlists.
