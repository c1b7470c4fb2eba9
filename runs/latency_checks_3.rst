.. ---------------------------------------------------------------------------
.. latency_checks_3.rst  Fixed latencies on the final netlists
.. ---------------------------------------------------------------------------

=====================================
Fixed latencies on the final netlists
=====================================

1 Cause
=======

``make latency`` binds its probe to the partition ports of the RTL, so
the fixed latencies had been measured on the RTL only (README, section
4). The paths that set them, from the PHY pins through the receiver,
framer and spine stations to ``syn_*`` and from ``cor_*`` through the
stations and the merger to the east pins, are the top's logic, which
synthesis, scan insertion, repair and the hold ECO all rewrite.

2 Fix
=====

``make latency-netlist`` runs the same 11 runs of the testbench, with
the same probe, on the final netlists of both levels: the top's
netlist after its hold ECO (``7_eco.v``) and the partition's routed
netlist (``6_final.v``) in all four places, with the kit's cell models
at zero delay and the project's SRAM models. The probe is bound by
module, so it finds the four partitions in the netlist as in the RTL.
The check judges each run as ``make latency`` does: the run passes, all
four partitions print both figures, and every partition has
corrections that reached ``east_*`` without a wait. It joined the own
checks. The RTL, the layouts and the sign-off bench are unchanged.

3 Results
=========

Run on the layouts of the release run (record "Release 1.0.2", commit
``566cdde``; identical to those of ``clean_signoff_2``) with the
scripts of this commit. The 11 runs took 62 s together at 4 threads.
Every run passed, and each partition's lines, counts included, were the
same as those of ``make latency`` on the RTL in all 11 runs::

    PASS  workload
    ...
    PASS  link_gap
    PASS  u_part_x0: 150 corrections reached east_* without a wait
    PASS  u_part_x1: 10 corrections reached east_* without a wait
    PASS  u_part_z0: 16 corrections reached east_* without a wait
    PASS  u_part_z1: 16 corrections reached east_* without a wait

One line of the workload run::

    latency u_part_z1: PHY pins to syn_* 4 cycles over 46 rounds; cor_* to east_* 4 cycles over 18 beats (0 without a wait, 14 behind other beats, 4 held for credits, longest 1293)

``make latency-netlist-bad`` runs the basic run on the same netlists
with a limit of 3 cycles, and the check fails both latencies at every
partition::

    BENCH FAIL [17394.471 ns] u_part_x0: PHY pins to syn_* in 4 cycles, limit 3
    BENCH FAIL [17394.471 ns] u_part_x0: cor_* to east_* in 4 cycles, limit 3
    latency above a limit of 3 caught on the netlists at every partition, both latencies

4 Before and after
==================

===========================  ==================  ===========================
Latency                      Before              After
===========================  ==================  ===========================
PHY pins to ``syn_*``        RTL, 11 runs        RTL and final netlists
``cor_*`` to east pins       RTL, 11 runs        RTL and final netlists
===========================  ==================  ===========================

5 Not checked
=============

The netlist runs are at zero delay: they count cycles, and the timing
of each path is judged by sign-off and flat timing. The PHY is the
project's behavioural model. The sign-off command's own gate-level and
mutant runs still do not hold the probe. A correction that waits in the
merger is still judged net of its wait, as in record "Corrections
without a wait at every partition".
