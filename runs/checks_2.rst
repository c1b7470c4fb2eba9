.. ---------------------------------------------------------------------------
.. checks_2.rst  Own checks on the placement-repaired layouts
.. ---------------------------------------------------------------------------

============================================
Own checks on the placement-repaired layouts
============================================

The project's own checks ran again on the layouts that ``make part``
and ``make top`` built with setup repair at placement (commit
``0890889``, place_repair_1.rst): the routed partition (6_final) and the
routed top after its hold ECO (7_eco). The four-state simulation ran on
the RTL and on both synthesized netlists; the top's was synthesized
again, since it reads the partition's new timing view.

=========================  ====================================================  ======
Check                      Result                                                Status
=========================  ====================================================  ======
Floorplan, partition       55.8% utilization after placement, 8 chains, M6       pass
Floorplan, top             11.92 um channels, PHY halo clear, 36 chains, M7/M9   pass
Scan shift                 8 partition chains (1,683 cycles), 36 top chains      pass
                           (1,983 cycles), no mismatch or X
Four-state simulation      control outputs known 10 APB cycles into reset        pass
SLVT share                 25.7% of 400,991 cells (partition 26.6%, top 3.0%)    pass
PHY supply pin IR          VDD 1.35%, VSS 1.04% of 0.70 V, limit 2%              pass
Flat timing                worst setup +39.1 ps (SS), hold +10.3 ps (FF)         pass
=========================  ====================================================  ======

Flat timing by mode and corner (ps):

======  ======  ===========  ==========  ==================  =================
Mode    Corner  Setup WNS    Hold WNS    Boundary setup WNS  Boundary hold WNS
======  ======  ===========  ==========  ==================  =================
func    SS      +39.1        +21.1       +39.1               +58.7
func    FF      +300.0       +10.3       +300.0              +31.8
shift   SS      +297.2       +21.1       +6,378.1            +58.7
shift   FF      +694.5       +10.3       +6,639.0            +31.8
======  ======  ===========  ==========  ==================  =================

The worst flat setup path now crosses a boundary: from
``u_part_x0/u_engine.u_array.s2_row_select[1][0][1][2]`` out of the
partition's ``scan_out[5]`` to the top's ``scan_out[5]`` port, under the
func constraints' output delay of 450 ps. Before the change the worst
path lay inside a partition (+61.9 ps). The hold figures equal the
partition's own.

The PHY pin IR figures come from the IR solution of a sign-off subset
run of the top on this layout (``--only ir,lvs,routing,grid,equiv,drc``,
its ir check passed), read by ``make phy-ir``.
