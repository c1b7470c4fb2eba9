.. ---------------------------------------------------------------------------
.. clean_signoff_1.rst  Both levels signed off from an empty build folder
.. ---------------------------------------------------------------------------

=====================================================
Sign-off of both levels from an empty build folder
=====================================================

1 Run
=====

A fresh clone of commit ``a5d3946`` with an empty build folder ran
``make -k signoff THREADS=8``. The run built the partition from RTL to
its timing views, the top from synthesis to its hold ECO and GDS, then
ran ``signoff run -j 6 --record`` on ``swd_part`` and on ``swd_top``,
the project's own checks and both layout pictures. It started at
15:38:19 and ended at 17:32:01 (1 h 54 min) with make's exit status 0.
Both levels ended with SIGNOFF PASS. Both pictures are identical by
content to those committed in ``doc/``, and the figures written to
``runs/signoff.csv`` are those of this run.

Three faults of ``make signoff`` itself were found before the run and
fixed in commit ``2ef40c1``. The top's sign-off target did not depend on
the ECO and GDS stages that its configuration reads, top synthesis could
run before the partition's Liberty view existed, and the netlist
X-propagation check was left out when the synthesis netlist did not yet
exist at the start of make.

2 Partition
===========

The sign-off command printed the lines below for ``swd_part``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  crossings    2 of 2 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  electrical   13 of 13 items passed, 953 s
    PASS  parasitics   3 of 3 items passed, 955 s
    PASS  slack        36 of 36 items passed, 959 s
    PASS  corners      11 of 11 items passed, 960 s
    PASS  bench        14 of 14 items passed, 1185 s
    PASS  rtl          7 of 7 items passed, 1356 s
    PASS  macros       15 of 15 items passed, 1504 s
    PASS  routing      6 of 6 items passed, 1582 s
    PASS  coverage     3 of 3 items passed, 1645 s
    PASS  power        3 of 3 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 2124 s
    PASS  gatesim      22 of 22 items passed, 2133 s
    PASS  drc          3 of 3 items passed, 2173 s
    PASS  mutants      2 of 2 items passed, 2545 s
    PASS  exceptions   3 of 3 items passed, 3705 s
    PASS  clocks       10 of 10 items passed, 3706 s
    PASS  constrained  19 of 19 items passed, 3706 s
    PASS  sdc          20 of 20 items passed, 3706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Top
=====

The sign-off command printed the lines below for ``swd_top``. The
``drc`` check ran to the end on the 2 um M9 grid of the 1.2 : 1 layout
for the first time. The deck ran on 359 of the die's 1,794 windows and
judged no marker; 384,699 markers lie in 15 rules that stock blocks
break too. The ``levels`` check read the partition's passing run of the
same build.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  crossings    8 of 8 items passed, 84 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  rtl          6 of 6 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 317 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  corners      11 of 11 items passed, 318 s
    PASS  exceptions   3 of 3 items passed, 384 s
    PASS  clocks       16 of 16 items passed, 384 s
    PASS  constrained  19 of 19 items passed, 384 s
    PASS  sdc          23 of 23 items passed, 385 s
    PASS  routing      6 of 6 items passed, 483 s
    PASS  power        4 of 4 items passed, 562 s
    PASS  macros       11 of 11 items passed, 584 s
    PASS  bench        15 of 15 items passed, 584 s
    PASS  lvs          7 of 7 items passed, 589 s
    PASS  coverage     3 of 3 items passed, 632 s
    PASS  ir           2 of 2 items passed, 705 s
    PASS  gatesim      22 of 22 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 2147 s
    PASS  drc          3 of 3 items passed, 2556 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_top: 30 passed; not applicable: frozen, antenna, faults, record

4 Figures
=========

The figures of both runs are listed below. Setup is the worst at SS and
hold the worst at FF, in either mode.

=================================  ==============================  ==============================
Figure                             ``swd_part``                    ``swd_top``
=================================  ==============================  ==============================
Setup slack, func SS               +56.4 ps                        +143.7 ps
Hold slack, func FF                +9.2 ps                         +9.9 ps
Setup slack, shift SS              +5,602.9 ps                     +337.1 ps
Hold slack, shift FF               +9.2 ps                         +9.9 ps
Placed cells                       94,418                          16,915
Die                                181.656 x 179.280 um            459.324 x 382.590 um
Utilization                        55.9%                           79.6% (partitions counted)
IR drop, worst rail (TT, 0.70 V)   2.78 mV, 0.40% (limit 1%)       10.05 mV, 1.44% (limit 2%)
Power, workload at TT              90.7 mW                         418.2 mW (four partitions)
Lines, branches                    99.8%, 98.9%                    99.1%, 98.2%
Mutants killed, control mutants    100%, 85%                       90%, 95%
Window cycles, workload / longest  2,796 / 3,048                   2,796 / 3,048
DRC judged markers, LVS            0, pass                         0, pass
=================================  ==============================  ==============================

The surviving mutants were the partition's 96, 105 and 107 and the
top's 14, 23, 28 and 98. Each of them is in the records "Survivors of
the partition's mutant check" and "Survivors of the top's mutant check",
which argue why it changes no output. No proof settled them.

5 Own checks
============

Every own check passed on the layouts of this run:

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
Floorplan, partition       every rule, die 32,567 um2 (at most 32,600), utilization 55.1%
Floorplan, top             every rule, die 175,733 um2 (at most 176,000), 1.201 : 1, channel 11.88 um
Scan shift                 8 partition chains (1,554 to 1,555 flops), 36 top chains
Four-state outputs         RTL and synthesis netlists, known 10 APB cycles into reset
Fixed latencies            11 runs, every partition 4 cycles PHY to ``syn_*`` and ``cor_*`` to ``east_*``
PHY pin IR                 VDD 5.82 mV (0.83%), VSS 9.56 mV (1.37%) of 0.70 V, limit 2%
SLVT share                 25.5% of 394,587 cells (partition 26.5%, top 2.9%), limit 28%
Flat timing                func SS setup +39.6 ps, func FF hold +7.8 ps, shift SS +349.3, shift FF hold +7.8 ps
Size                       partition 94,418, top 16,915, block 394,587 against the plan
=========================  ==============================================================

The PHY interface and Liberty checks were added after this run and ran
on the same layouts (records "PHY interface in flat timing" and "First
hand-off, partition budgets and Liberty check"). The Liberty check fails
at six top outputs, an open item.

6 Continuous integration
========================

``.ci/run`` ran from a fresh clone of commit ``f232e2b`` with an empty
build folder and an empty home folder, beside the top's sign-off run. It
passed in 1,117 s. A second run from a fresh clone of commit
``0e9f561``, with no other load on the machine, passed in 1,283 s.
Both are about the 20 minutes asked for. The top's mutant
check is not part of it. In this run it ended 2,147 s after the top's
sign-off run started, beside the other checks, which is not its own
time (record "Sign-off of both levels from an empty build folder, third
run" measures that). It runs in every whole sign-off run of the top.
