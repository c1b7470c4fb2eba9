.. ---------------------------------------------------------------------------
.. clean_signoff_2.rst  Second clean sign-off run of both levels
.. ---------------------------------------------------------------------------

=================================================================
Sign-off of both levels from an empty build folder, second run
=================================================================

1 Run
=====

A fresh checkout of commit ``1f716fa`` with an empty build folder ran
``make -k signoff THREADS=8``. The commit gives every output of the top
a port buffer of its own, which repair may not resize and which stays
next to its pin (record "Top output port buffers against the timing
model"); nothing that the partition's build reads changed since the
first clean run (record "Sign-off of both levels from an empty build
folder"). The run built the partition from RTL to its timing views, the
top from synthesis to its hold ECO, GDS and views, then ran ``signoff
run -j 6 --record`` on ``swd_part`` and on ``swd_top``, the project's
own checks and both layout pictures. It started at 19:58:52 and ended
at 21:57:38 (1 h 59 min) with make's exit status 0. Both levels ended
with SIGNOFF PASS, and every own check passed. The partition's picture
is identical by content to the one committed before; the top's picture
in ``doc/layout.png`` and the figures in ``runs/signoff.csv`` are those
of this run.

The partition's final DEF is identical by content to that of the first
clean run, and every figure of its sign-off run is the same but the
bench's run time, so that part of the flow repeats exactly from an
empty folder. Its GDS differs only in the dates that each stream-out
writes into the library header and each cell header (362 records).

2 Partition
===========

The sign-off command printed the lines below for ``swd_part``.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  crossings    2 of 2 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 485 s
    PASS  electrical   13 of 13 items passed, 837 s
    PASS  parasitics   3 of 3 items passed, 839 s
    PASS  slack        36 of 36 items passed, 842 s
    PASS  corners      11 of 11 items passed, 842 s
    PASS  bench        14 of 14 items passed, 1066 s
    PASS  macros       15 of 15 items passed, 1463 s
    PASS  routing      6 of 6 items passed, 1537 s
    PASS  power        3 of 3 items passed, 1656 s
    PASS  rtl          7 of 7 items passed, 1724 s
    PASS  coverage     3 of 3 items passed, 1858 s
    PASS  ir           2 of 2 items passed, 1955 s
    PASS  gatesim      22 of 22 items passed, 2122 s
    PASS  drc          3 of 3 items passed, 2229 s
    PASS  mutants      2 of 2 items passed, 2623 s
    PASS  exceptions   3 of 3 items passed, 3903 s
    PASS  constrained  19 of 19 items passed, 3904 s
    PASS  clocks       10 of 10 items passed, 3904 s
    PASS  sdc          20 of 20 items passed, 3904 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Top
=====

The sign-off command printed the lines below for ``swd_top``. The
``drc`` check ran to the end on the 2 um M9 grid. The deck ran on 359
of the die's 1,794 windows and judged no marker; 384,364 markers lie
in 15 rules that stock blocks break too. The ``levels`` check read the
partition's passing run of the same build.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  crossings    8 of 8 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 116 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  corners      11 of 11 items passed, 120 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 181 s
    PASS  constrained  19 of 19 items passed, 291 s
    PASS  clocks       16 of 16 items passed, 291 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  sdc          23 of 23 items passed, 314 s
    PASS  macros       11 of 11 items passed, 409 s
    PASS  bench        15 of 15 items passed, 434 s
    PASS  power        4 of 4 items passed, 457 s
    PASS  routing      6 of 6 items passed, 511 s
    PASS  gatesim      22 of 22 items passed, 597 s
    PASS  coverage     3 of 3 items passed, 626 s
    PASS  ir           2 of 2 items passed, 637 s
    PASS  lvs          7 of 7 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 2087 s
    PASS  drc          3 of 3 items passed, 2587 s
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
Setup slack, func SS               +56.4 ps                        +141.6 ps
Hold slack, func FF                +9.2 ps                         +10.3 ps
Setup slack, shift SS              +5,602.9 ps                     +328.7 ps
Hold slack, shift FF               +9.2 ps                         +10.3 ps
Placed cells                       94,418                          16,809
Die                                181.656 x 179.280 um            459.324 x 382.590 um
Utilization                        55.9%                           79.6% (partitions counted)
IR drop, worst rail (TT, 0.70 V)   2.78 mV, 0.40% (limit 1%)       10.05 mV, 1.44% (limit 2%)
Power, workload at TT              90.7 mW                         418.2 mW (four partitions)
Lines, branches                    99.8%, 98.9%                    99.1%, 98.2%
Mutants killed, control mutants    100%, 85%                       90%, 95%
Window cycles, workload / longest  2,796 / 3,048                   2,796 / 3,048
Bench time                         40 s                            42 s
DRC judged markers, LVS            0, pass                         0, pass
=================================  ==============================  ==============================

The surviving mutants were the partition's 96, 105 and 107 and the
top's 14, 23, 28 and 98, the same as in the first clean run. Each of
them is in the records "Survivors of the partition's mutant check" and
"Survivors of the top's mutant check", which argue why it changes no
output. No proof settled them.

5 Own checks
============

Every own check passed on the layouts of this run:

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
Floorplan, partition       every rule, die 32,567 um2 (at most 32,600), utilization 55.1%
Floorplan, top             every rule, die 175,733 um2 (at most 176,000), 1.201 : 1, channel 11.88 um
Scan shift                 8 partition chains (1,683 cycles), 36 top chains (1,983 cycles)
Four-state outputs         RTL and synthesis netlists, known 10 APB cycles into reset
Fixed latencies            11 runs, every partition 4 cycles PHY to ``syn_*`` and ``cor_*`` to ``east_*``
PHY pin IR                 VDD 5.82 mV (0.83%), VSS 9.56 mV (1.37%) of 0.70 V, limit 2%
SLVT share                 25.5% of 394,481 cells (partition 26.5%, top 1.4%), limit 28%
Flat timing                func SS setup +39.6 ps, func FF hold +9.9 ps, shift SS setup +340.2 ps, shift FF hold +9.9 ps
PHY interface              4 runs, receive setup +336.9 ps (SS), hold +36.1 ps (FF), status bound +1,084.5 ps
Size                       partition 94,418, top 16,809, block 394,481 against the plan
Liberty against layout     1,170 arcs a corner and condition, largest difference 3.0 ps, tolerance 8 ps
=========================  ==============================================================

The flat timing's partition boundary paths have +82.2 ps of setup at SS
and +35.0 ps of hold at FF in ``func``. The Liberty check printed::

    SS  sdc  1170 arcs compared
        setup  largest difference   +1.3 ps at scan_in[16] core_clk setup rise (Liberty -78.4, flat -79.7)
        late   largest difference   +1.8 ps at scan_out[18] core_clk late fall (Liberty 889.1, flat 887.2)
    FF  mid  1170 arcs compared
        setup  largest difference   -3.0 ps at scan_in[33] core_clk setup fall (Liberty -129.3, flat -126.3)
    LIBERTY CHECK PASS within 8 ps

6 Continuous integration
========================

``.ci/run`` ran from a fresh clone of commit ``bfa1e76``, the release
commit, with an empty build folder and an empty home folder, beside the
release run's hand-off and ``-bad`` targets. It passed in 1,144 s, about
the 20 minutes asked for. The top's mutant check is not part of it.
In this run it ended 2,087 s after the top's sign-off run started,
beside the other checks, which is not its own time (record "Sign-off
of both levels from an empty build folder, third run" measures that).
It runs in every whole sign-off run of the top.
