.. ---------------------------------------------------------------------------
.. latency_checks_1.rst  Fixed latency checks in the testbench
.. ---------------------------------------------------------------------------

====================
Fixed latency checks
====================

The testbench can now measure the two fixed latencies of the
specification at all four partitions, on every round and every
correction of each of its 11 runs. The syndrome latency counts from the
cycle in which the last word of a round is on the PHY's ``rx_*`` pins
to the cycle in which the round is on a partition's ``syn_*`` ports.
The correction latency counts from a beat on a partition's ``cor_*``
ports to the same beat on ``east_*``. A run fails on a figure above 4
cycles or on a figure that differs between the partitions. The RTL is
unchanged.

The PHY model copies its own ``rx_*`` pins into the testbench package.
A probe bound to the module ``swd_part``
(``tests/latency/swd_tb_latency_probe.sv``) copies the ``syn_*`` and
``cor_*`` ports of each copy. No signal inside a partition is read, so
the checks run alike on the RTL and on the netlists. The flattened
netlists rename the partition instances (``u_part_x0`` becomes
``u_u_part_x0``), so each probe takes its partition from its own path.
A round at a partition's port is matched with the oldest round
completed at the PHY pins that carries the same 72 detectors, and a
beat on ``east_*`` with the oldest beat of its source partition, whose
data and beat number must agree.

The probe is not among the bench files of ``design.json``. With the
bind in ``tb/`` the sign-off command's design check failed, because its
bench must not reach inside the design::

    FAIL  design       13 of 14 items passed, 25 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/swd_tb_protocol.sv:125 bind swd_part

The latency runs are therefore the bench's runs with the probe file
added to its files. In the sign-off command's runs, which lack the
probe, every run prints ``latency checks off: 0 of 4 partition ports
probed`` and the checks stand aside. They also stand aside while
``core_rst_n`` is low and from a scan shift until both resets have
ended.

In most runs all four partitions commit in the same cycle, and the
merger sends their corrections in round-robin order, so the second,
third and fourth wait 2, 4 and 6 cycles behind the others. The
correction figure is therefore taken net of the beats that left ahead
of a correction from the fourth cycle after its port on. A correction
that also waited in a cycle with no beat on ``east_*`` while the
neighbor model held fewer than 4 credits is counted but not held to the
limit, because the merger sees a spent credit up to two cycles before
the model does.

Figures
=======

The workload run prints the figures below, in cycles. The correction
figure is net of waits, and the longest is the largest figure before
waits are taken off. In this run only ``u_part_x0`` sends its
corrections without a wait.

=============  ======  ================  =====  =======  =============  =======================  =======
Partition      Rounds  PHY to ``syn_*``  Beats  No wait  Behind others  ``cor_*`` to ``east_*``  Longest
=============  ======  ================  =====  =======  =============  =======================  =======
``u_part_x0``  18      4                 10     10       0              4                        4
``u_part_x1``  18      4                 10     0        10             4                        6
``u_part_z0``  18      4                 10     0        10             4                        8
``u_part_z1``  18      4                 10     0        10             4                        10
=============  ======  ================  =====  =======  =============  =======================  =======

Over all 11 runs every partition sees 406 rounds, all in 4 cycles, and
every correction that was not held for credits reaches ``east_*`` in 4
cycles net of waits. The beats of all runs are counted below.

=============  =====  =======  =============  ================
Partition      Beats  No wait  Behind others  Held for credits
=============  =====  =======  =============  ================
``u_part_x0``  163    150      4              9
``u_part_x1``  162    10       144            8
``u_part_z0``  164    16       140            8
``u_part_z1``  164    16       140            8
=============  =====  =======  =============  ================

The 11 latency runs passed in the simulator the sign-off command uses,
in 77.3 s of wall time against 75.3 s without the probe, and the
workload and basic runs gave the same figures in the project's
four-state simulator. The basic, regs, workload and core_reset runs
(the last from all ones) also passed with the same figures on the
flattened routed netlist of the top from its last whole sign-off run.
With the new testbench the sign-off command's design check passes, and
its bench check passes in 298 s, of which its 11 runs take 78 s.

Failing inputs
==============

Two plusargs exist only to show the checks failing. ``+latency_limit=2``
lowers the limit, and ``+latency_skew=u_part_z1`` counts every figure of
one partition a cycle short. Each ran once in a latency run of the
workload, with the simulator's ``+verilator+error+limit+20`` so that
every failing line is printed and not only the first::

    +latency_limit=2
    BENCH FAIL [35624.870 ns] u_part_x0: PHY pins to syn_* in 4 cycles, limit 2
    BENCH FAIL [35624.870 ns] u_part_x0: cor_* to east_* in 4 cycles, limit 2
    ...                       (the same two lines for u_part_x1, u_part_z0, u_part_z1)
    BENCH FAIL 8 errors

    +latency_skew=u_part_z1
    BENCH FAIL [35624.870 ns] PHY pins to syn_*: u_part_x0 18 rounds in 4 cycles, u_part_z1 18 rounds in 3 cycles
    BENCH FAIL [35624.870 ns] cor_* to east_*: u_part_x0 in 4 cycles, u_part_z1 in 3 cycles
    BENCH FAIL 2 errors

A copy of ``swd_top.sv`` outside the repository added one register in
front of the ``syn_*`` ports of ``u_part_z1`` and one behind the
``cor_*`` ports of ``u_part_x1``. The basic run then failed as follows::

    BENCH FAIL [17394.471 ns] u_part_x1: cor_* to east_* in 5 cycles, limit 4
    BENCH FAIL [17394.471 ns] u_part_z1: PHY pins to syn_* in 5 cycles, limit 4
    BENCH FAIL [17394.471 ns] PHY pins to syn_*: u_part_x0 12 rounds in 4 cycles, u_part_z1 12 rounds in 5 cycles
    BENCH FAIL [17394.471 ns] cor_* to east_*: u_part_x0 in 4 cycles, u_part_x1 in 4 to 5 cycles

The workload on the same copy caught only the syndrome fault. There
``u_part_x1`` always waits 2 cycles behind ``u_part_x0``, and the extra
register falls within that wait, so its beats reach ``east_*`` in the
same cycle as before. A delay can only be seen on corrections sent
without a wait, which the basic and gaps runs give every partition.

Running the checks
==================

``make latency`` builds the bench from the files that ``design.json``
lists, with ``tests/latency/swd_tb_latency_probe.sv`` added last, runs
all 11 tests in the project's four-state simulator and fails unless
every run passes and prints the syndrome figure of all four partitions.
``make latency-bad`` runs the basic test at a limit of 2 cycles and
must see every partition fail. Both are part of continuous integration,
and ``make latency`` is one of the own checks of ``make signoff``. On
the current RTL all 11 runs passed in 24 s, every partition at 4 cycles
for both latencies, and the bad run was caught at all four partitions.

The sign-off command's gatesim and mutant checks run the bench without
the probe, so they do not measure the latencies.
