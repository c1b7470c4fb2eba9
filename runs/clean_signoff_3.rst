.. ---------------------------------------------------------------------------
.. clean_signoff_3.rst  Both levels signed off again on a new machine
.. ---------------------------------------------------------------------------

===============================================================
Sign-off of both levels from an empty build folder, third run
===============================================================

1 Run
=====

The build machine was replaced, so no earlier result was at hand. A
fresh checkout of commit ``4e8ec09``, whose build inputs are those of
the second clean run at ``1f716fa``, ran ``make -k signoff THREADS=8``
with an empty build folder. It started at 23:02:20 and ended at
01:17:24 (2 h 15 min) with make's exit status 0. Both levels ended with
SIGNOFF PASS, and every own check passed. The partition's layout took
4 min 28 s from synthesis to its timing views.

The flow repeats exactly on the new machine. Every figure that the two
sign-off runs wrote to ``runs/signoff.csv`` equals the committed one,
so the file is unchanged, and both layout pictures are identical by
content to ``doc/layout.png`` and ``doc/layout_part.png``. ``make
handoff`` then built the hand-off from these layouts. Against the
manifest of the release 1.0.1 hand-off (record "Release 1.0.1"), the
netlists, parasitics, abstracts, timing models, constraints, budget
reports and PHY views of both levels have the same SHA-256 digests. The
two GDS files differ, because each stream-out writes its date into the
library and cell headers, and so do the budget table and the index,
because they name the commit.

2 Partition
===========

The sign-off command printed the lines below for ``swd_part``. Each
line gives the time at which its check ended, counted from the start of
the run, with checks running side by side on 6 jobs.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    6 of 6 items passed, 72 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  crossings    2 of 2 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 1088 s
    PASS  routing      6 of 6 items passed, 1277 s
    PASS  electrical   13 of 13 items passed, 1299 s
    PASS  parasitics   3 of 3 items passed, 1302 s
    PASS  slack        36 of 36 items passed, 1305 s
    PASS  corners      11 of 11 items passed, 1306 s
    PASS  coverage     3 of 3 items passed, 1339 s
    PASS  macros       15 of 15 items passed, 1355 s
    PASS  bench        14 of 14 items passed, 1423 s
    PASS  power        3 of 3 items passed, 1739 s
    PASS  rtl          7 of 7 items passed, 2152 s
    PASS  ir           2 of 2 items passed, 2278 s
    PASS  gatesim      22 of 22 items passed, 2417 s
    PASS  drc          3 of 3 items passed, 2443 s
    PASS  mutants      2 of 2 items passed, 2895 s
    PASS  exceptions   3 of 3 items passed, 4190 s
    PASS  clocks       10 of 10 items passed, 4191 s
    PASS  constrained  19 of 19 items passed, 4191 s
    PASS  sdc          20 of 20 items passed, 4191 s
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

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  crossings    8 of 8 items passed, 81 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 366 s
    PASS  electrical   13 of 13 items passed, 398 s
    PASS  slack        36 of 36 items passed, 399 s
    PASS  corners      11 of 11 items passed, 404 s
    PASS  bench        15 of 15 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 472 s
    PASS  constrained  19 of 19 items passed, 494 s
    PASS  clocks       16 of 16 items passed, 494 s
    PASS  exceptions   3 of 3 items passed, 494 s
    PASS  sdc          23 of 23 items passed, 495 s
    PASS  macros       11 of 11 items passed, 508 s
    PASS  power        4 of 4 items passed, 587 s
    PASS  routing      6 of 6 items passed, 604 s
    PASS  gatesim      22 of 22 items passed, 607 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  coverage     3 of 3 items passed, 804 s
    PASS  lvs          7 of 7 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 2679 s
    PASS  drc          3 of 3 items passed, 3245 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_top: 30 passed; not applicable: frozen, antenna, faults, record

4 Figures and own checks
========================

The figures of both levels and the results of the own checks are those
of the second clean run (record "Sign-off of both levels from an empty
build folder, second run", sections 4 and 5), to the last digit
printed. Among them are setup +56.4 ps and hold +9.2 ps at the
partition, setup +141.6 ps and hold +10.3 ps at the top, IR drop of
2.78 mV (0.40% of 0.70 V) and 10.05 mV (1.44% of 0.70 V), flat timing
at +39.6 ps of setup (func, SS) and +9.9 ps of hold (func, FF), PHY pin
drops of 5.82 mV and 9.56 mV, 94,418 and 16,809 placed cells, and a
largest Liberty difference of 3.0 ps. The surviving mutants are again
the partition's 96, 105 and 107 and the top's 14, 23, 28 and 98.

5 Time of the mutant checks
===========================

The line of a check gives the time at which it ended within the whole
run, not its own time. The earlier records gave the top's mutant check
2,147 s and 2,087 s "alone", which were such end times. Run on their
own with 6 jobs, beside the partition's sign-off run of this record,
the top's mutant check took 1,008 s and the partition's 651 s. Both
passed with the same survivors as above. In the top's run on its own,
the proof and spread steps ended with exit status -9 in their
constant-folding pass, so its survivors were not tried for equivalence
there. In the whole run the proof step settled none of them, and the
spread step was left out because the design is too large.

6 Continuous integration
========================

``make ci`` now runs the top's mutant check beside its other steps,
with 6 jobs and a folder of its own, and fails when either side fails.
That wiring was seen to fail once with each side forced to fail. The
latency check's bad target now also shows the correction latency
failing its limit at every partition, and both comparisons between
partitions failing on a partition counted a cycle short.

``.ci/run`` ran from a fresh clone of commit ``afdfaa4`` with an empty
build folder and an empty home folder, after this record's sign-off and
hand-off runs had ended. It passed in 1,217 s, about the 20 minutes
asked for. The top's mutant check ended 1,162 s after its run started
and the partition's 638 s after its own, both with the survivors
listed above.

A second run from a fresh clone of commit ``0af255b``, which adds this
record, passed in 1,123 s with nothing else running on the machine.
