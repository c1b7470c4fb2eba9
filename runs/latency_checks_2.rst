.. ---------------------------------------------------------------------------
.. latency_checks_2.rst  Corrections without a wait at every partition
.. ---------------------------------------------------------------------------

==============================================
Corrections without a wait at every partition
==============================================

The correction latency of a beat that waits in the merger behind beats
of other partitions is judged net of that wait (record "Fixed latency
checks"). A delay inside the path of one partition is then hidden on
such beats and shows only on beats that reach ``east_*`` without a
wait. ``make latency`` now adds up, over its 11 runs, the corrections
of each partition that did not wait, and fails if a partition has none.
The bench itself still fails every such beat above 4 cycles, so the
limit is now seen without contention at all four partitions. The RTL
and the sign-off bench are unchanged.

The 11 runs on the frozen RTL gave the counts below.
Every one of these corrections reached ``east_*`` in 4 cycles.

=============  ==========================  =======================
Partition      Corrections without a wait  Runs that give them
=============  ==========================  =======================
``u_part_x0``  150                         all but framer
``u_part_x1``  10                          basic, gaps
``u_part_z0``  16                          basic, gaps, zero
``u_part_z1``  16                          basic, gaps, unresolved
=============  ==========================  =======================

``make latency-bad`` shows the check failing once. It sets the count of
``u_part_z1`` to 0 in the log of its basic run and runs the check on
that log::

    PASS  u_part_x0: 6 corrections reached east_* without a wait
    PASS  u_part_x1: 2 corrections reached east_* without a wait
    PASS  u_part_z0: 6 corrections reached east_* without a wait
    FAIL  u_part_z1: 0 corrections reached east_* without a wait
    partition without unwaited corrections caught

Not checked
===========

Only 10 corrections of ``u_part_x1`` and 16 of each ``z`` partition
are seen without a wait, in two or three runs. A delay that occurs only on
later windows of a run, behind other partitions, is still not seen.
