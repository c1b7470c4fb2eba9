.. ---------------------------------------------------------------------------
.. clean_signoff_4.rst  Both levels signed off with the committed size split
.. ---------------------------------------------------------------------------

================================================================
Sign-off of both levels from an empty build folder, fourth run
================================================================

1 Run
=====

Commit ``c275754`` adds the split of the placed cells by unit (record
"Size plan from the committed unit split"), which changes the unit
tables and the plan of the datasheet's size section, and the count of
corrections without a wait in the latency check (record "Corrections
without a wait at every partition"). The datasheet is one of the sign-off
command's inputs, so both levels were signed off again. A fresh
checkout of that commit ran ``make -k signoff THREADS=8`` with an empty
build folder. It started at 03:05:10 and ended at 05:10:10 (2 h 5 min)
with make's exit status 0. Both levels ended with SIGNOFF PASS, and
every own check passed, the size split included. The partition's
layout took 4 min 26 s from synthesis to its timing views.

No figure moved. The sign-off runs left ``runs/signoff.csv`` unchanged,
both layout pictures are identical by content to ``doc/layout.png`` and
``doc/layout_part.png``, and the own checks printed every line of the
third clean run again, apart from the new plan in the size check and the
new lines of the latency check. Every ``-bad`` target
then ran once on these layouts, from 05:10:44 to 05:13:08, and each
saw its bad input fail.

2 Partition
===========

The sign-off command printed the lines below for ``swd_part``. Each
line gives the time at which its check ended, counted from the start of
the run, with checks running side by side on 6 jobs.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  crossings    2 of 2 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 692 s
    PASS  parasitics   3 of 3 items passed, 929 s
    PASS  electrical   13 of 13 items passed, 929 s
    PASS  slack        36 of 36 items passed, 932 s
    PASS  corners      11 of 11 items passed, 933 s
    PASS  bench        14 of 14 items passed, 956 s
    PASS  coverage     3 of 3 items passed, 1177 s
    PASS  power        3 of 3 items passed, 1412 s
    PASS  rtl          7 of 7 items passed, 1482 s
    PASS  macros       15 of 15 items passed, 1657 s
    PASS  routing      6 of 6 items passed, 1721 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  drc          3 of 3 items passed, 2245 s
    PASS  gatesim      22 of 22 items passed, 2250 s
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  exceptions   3 of 3 items passed, 3750 s
    PASS  constrained  19 of 19 items passed, 3750 s
    PASS  clocks       10 of 10 items passed, 3750 s
    PASS  sdc          20 of 20 items passed, 3750 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Top
=====

The sign-off command printed the lines below for ``swd_top``. The
``drc`` check ran on 359 of the die's 1,794 windows and judged no
marker; 384,364 markers lie in 15 rules that stock blocks break too.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 64 s
    PASS  slack        36 of 36 items passed, 64 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  corners      11 of 11 items passed, 65 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  constrained  19 of 19 items passed, 231 s
    PASS  exceptions   3 of 3 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 250 s
    PASS  sdc          23 of 23 items passed, 315 s
    PASS  crossings    8 of 8 items passed, 336 s
    PASS  rtl          6 of 6 items passed, 400 s
    PASS  macros       11 of 11 items passed, 421 s
    PASS  routing      6 of 6 items passed, 532 s
    PASS  bench        15 of 15 items passed, 538 s
    PASS  power        4 of 4 items passed, 543 s
    PASS  gatesim      22 of 22 items passed, 609 s
    PASS  coverage     3 of 3 items passed, 656 s
    PASS  lvs          7 of 7 items passed, 674 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 2468 s
    PASS  drc          3 of 3 items passed, 3053 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_top: 30 passed; not applicable: frozen, antenna, faults, record

4 Own checks
============

The own checks printed the lines below, among others.

::

    SCAN SHIFT PASS: 8 chains, 1683 cycles
    SCAN SHIFT PASS: 36 chains, 1983 cycles
    XPROP PASS: control outputs known from 10 APB cycles into reset
    PASS  u_part_x0: 150 corrections reached east_* without a wait
    PASS  u_part_x1: 10 corrections reached east_* without a wait
    PASS  u_part_z0: 16 corrections reached east_* without a wait
    PASS  u_part_z1: 16 corrections reached east_* without a wait
    PASS  power  VDD  drop    5.82 mV   0.83% of 0.700 V, limit 2%  at 35.5000 191.3200
    PASS  ground VSS  drop    9.56 mV   1.37% of 0.700 V, limit 2%  at 40.5000 191.3200
    PASS  SLVT share 25.5% of 394481 cells, limit 28%
    FLAT func  SS  setup WNS     39.6 TNS        0.0  hold WNS     28.6 TNS        0.0 ps
    FLAT func  FF  setup WNS    332.0 TNS        0.0  hold WNS      9.9 TNS        0.0 ps
    PASS  PHY interface, 4 runs
    PASS  partition cells      94,418 cells, plan 94,400 +/- 10% (84,960 to 103,840), +0.0%
    PASS  top cells            16,809 cells, plan 17,000 +/- 10% (15,300 to 18,700), -1.1%
    PASS  block cells          394,481 cells, plan 394,600 +/- 10% (355,140 to 434,060), -0.0%
    LIBERTY CHECK PASS within 8 ps

The size split printed the unit tables of the datasheet (sections 10.2
and 10.3) exactly, from 94,418 partition cells and 16,809 top cells. The
surviving mutants are again the partition's 96, 105 and 107 and the
top's 14, 23, 28 and 98, and the proof step settled none of them.

5 Continuous integration
========================

``.ci/run`` ran from a fresh clone of commit ``6dc262f``, which adds
sections 1 to 4 of this record, with an empty build folder and an empty home folder, after
the sign-off run had ended. It passed in 1,243 s (05:31:57 to
05:52:40), about the 20 minutes asked for. The top's mutant check ended
1,116 s after its run started and the partition's 594 s after its own,
both with the survivors listed above, and the latency check's new bad
input was caught.

A first attempt, started with the whole environment cleared, stopped
at the partition's synthesis, because the synthesis script reads the
flow's install folder from the environment that the installed tools
set. It tested nothing of the project and is not counted.

A second run from a fresh clone of commit ``c80e1e3``, which changes
only the README and the records since ``6dc262f``, passed in 1,264 s.
