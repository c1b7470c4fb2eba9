.. ---------------------------------------------------------------------------
.. handoff_1.rst  First hand-off, partition budgets and Liberty check
.. ---------------------------------------------------------------------------

===================================================
First hand-off, partition budgets and Liberty check
===================================================

``make handoff`` ran at commit ``d915b53`` on the final layouts (partition
6_final, top 7_eco with its GDS and both levels' views, 394,587 cells),
every stage reporting its inputs unchanged. It wrote 32 files and
manifest.sha256 to build/handoff, and passed. ``make check-liberty`` ran
once and failed, ``make check-liberty-bad`` ran once and passed. The
layouts have not yet been judged by a whole sign-off run, so the index
names runs/clean_signoff_1.rst as the run still to come.

1 Hand-off
==========

The hand-off holds GDS, abstract LEF, SS and FF Liberty, the netlist, one
SPEF a corner and the SDC of both modes for ``swd_top`` and ``swd_part``,
the PHY's LEF, Liberty and stub, and the partition budgets with their
flat reports. The generated index.rst names each file's source database,
stage and stage stamp, and the commit. Reading both GDS files with
KLayout confirmed that the partition is merged into the top: swd_part is
placed 4 times and holds 1,174,249 shapes on 18 layers, the same count
on every layer as in swd_part.gds. The SRAM and PHY cells are empty,
since only their abstracts exist. The SS and FF SPEF of each level have
the same checksum, because the kit's rules hold one RC corner.

The mode SDCs source the common file and the sign-off helper, so each
was written out by the timer on the final netlist and then read alone on
the hand-off files. The proof of each is listed below.

===========================  =====  ============================================
File                         Paths  Result against its source
===========================  =====  ============================================
swd_part/swd_part_func.sdc   800    same paths and slacks, same check_setup
swd_part/swd_part_shift.sdc  800    same paths and slacks, same check_setup
swd_top/swd_top_func.sdc     1,936  same, one warning that the source also gives
swd_top/swd_top_shift.sdc    1,936  same, one warning that the source also gives
===========================  =====  ============================================

2 Partition budgets
===================

Flat timing at SS and FF, in both modes, was taken at all 1,468 pins of
the four partition copies and compared with the partition's own port
delays, counted from its reference register. Every one of the 17 ports is
in the table, and no boundary slack is negative. The worst slack through
a partition pin is listed below in ps.

=====  ==========  =========  ==========  =========
Mode   Setup SS    Hold SS    Setup FF    Hold FF
=====  ==========  =========  ==========  =========
func   +92.2       +70.8      +325.7      +30.7
shift  +6,431.2    +70.8      +6,664.7    +30.7
=====  ==========  =========  ==========  =========

The setup figures come from ``u_part_z0/scan_out[5]``, the FF hold figures
from ``u_part_x0/cor_data[118]``. These agree with flat timing's own
boundary figures (``FLAT func SS boundary setup WNS 92.2 hold WNS 70.8
ps``).

Flat timing lies beyond the partition's own budget at four ports, while
closing there. In func, scan_in arrives 679.0 ps after the partition's
reference clock and the top needs 716.0 ps after scan_out, against 444.4
ps. The partition chains reach the top's scan ports on wires, and those
ports carry the top's 450 ps port delay, so no partition budget can hold
them. In shift both lie within 4,000 ps. At cor_data and sts_data the
top's hold requirement sits 0.9 and 7.5 ps ahead of the partition's
budget of zero, taken without reconvergence credit, and their hold slack
is still +30.7 ps at FF.

3 Liberty against flat timing
=============================

The top's SS and FF models were compared with flat timing of the same
paths at 1,170 arcs a corner, at the constraints' own port conditions (no
driver, 5 fF) and at 30 ps and 8 fF, between the table points. A timer
applies the cell derates (0.95 and 1.05) to the clock-to-output arcs but
not to the setup and hold arcs, and the check does the same. Without the
derates every output arc was off by about 30 ps, which is 5% of it. The
tolerance is 8 ps, the hold uncertainty. The largest differences are
listed below in ps.

======  =========  ======  ======  =======  =======
Corner  Condition  Setup   Hold    Late     Early
======  =========  ======  ======  =======  =======
SS      SDC        +1.5    -1.2    -158.4   -143.5
SS      between    -2.2    -1.3    -158.4   -143.4
FF      SDC        +1.1    -1.0    -140.3   -127.0
FF      between    -2.3    -1.0    -140.4   -127.0
======  =========  ======  ======  =======  =======

Every input arc lies within 2.3 ps. The check failed on 69 output arcs of
six ports::

    scan_out[35]      -158.4 ps
    scan_out[33]       -75.7 ps
    scan_out[32]       -72.7 ps
    scan_out[34]       -25.9 ps
    east_data[118]      -8.6 ps
    scan_out[6]         -8.4 ps
    LIBERTY CHECK FAIL: 69 faults beyond 8 ps

In each the model is faster than the layout. The model's clock-to-output
table is the output driver's own table, shifted by the arrival at the
driver's input, so it leaves out whatever else the driver's net carries.
The top's four scan outputs are taken off nets that also feed functional
loads (``u_apb_reset_sync.reset_n`` drives scan_out[35] through
``load_slew3211``, which carries 40.1 fF and a 98 ps wire to the port).
east_data[118] is driven by a weak HB1xp67 cell whose 0.9 fF of wire the
model leaves out. A port buffer of their own would take the functional
loads off the four scan outputs' modelled nets; it was not tried.
east_data[118] and scan_out[6] already have one, so their smaller error
would remain. A layout change needs new sign-off runs, so the failure
stands as an open item.

With east_valid's late rise arc made 200 ps faster, the check failed on
exactly that arc::

    FAIL  SS  sdc  east_valid core_clk late rise  Liberty 438.6 ps, flat 648.9 ps, off by -210.2 ps

4 Not checked
=============

The PHY views are delivered as written and were not compared with
anything. The LEF abstracts were not compared with the layouts' pins,
and the partition's own Liberty only where the top's scan arcs pass
through it. The models' clock tree, pulse width and period arcs were not
compared. The GDS lacks the SRAM and PHY layouts, which the integrator
must merge.
