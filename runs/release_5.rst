.. ---------------------------------------------------------------------------
.. release_5.rst  Release 1.0.4 run and hand-off
.. ---------------------------------------------------------------------------

=============
Release 1.0.4
=============

1 Run
=====

Release 1.0.4 adds no design change to release 1.0.3. It corrects the
interface specification, the decoder datasheet and the integration
notes where they stated rules that the design does not follow or left
its behaviour open, and the comment on the ``cfg`` pins in the PHY's
three Liberty views. The Liberty views are inputs of the top's
synthesis, layout and sign-off, so both levels were built and signed
off again. This ran on a new machine (15 cores, 47 GB) whose build
folder was empty.

A fresh checkout of commit ``3b3fa61`` ran ``make signoff``, ``make
handoff`` and the ``-bad`` targets with an empty build folder. Commit
``e1e4a0f`` then changed the wording of the PHY interface report for
the ``cfg`` group, and ``make phy-interface``, ``make
phy-interface-bad`` and ``make handoff`` ran again in the same folder.
No stage of either level was redone. Make's exit status was 0 each
time.

============================================================  ====================  ===========
Command                                                       Time                  Length
============================================================  ====================  ===========
``make -k signoff THREADS=8``                                 12:42:06 to 14:27:09  1 h 45 min
``make handoff THREADS=8``                                    14:27:09 to 14:28:46  1 min 37 s
every ``-bad`` target and ``make handoff-bad``                14:28:46 to 14:32:29  3 min 43 s
``make phy-interface phy-interface-bad THREADS=8`` at         14:44:59 to 14:47:13  2 min 14 s
``e1e4a0f``
``make handoff THREADS=8`` at ``e1e4a0f``                     14:47:17 to 14:48:43  1 min 26 s
============================================================  ====================  ===========

Both levels ended with SIGNOFF PASS and every own check passed. The
release commit adds this record and documents to ``e1e4a0f``, which no
level's build step and no check reads, so this run stands for the
release. The git tag ``v1.0.4`` marks the release commit.

No figure moved. The sign-off runs left ``runs/signoff.csv``
unchanged, both layout pictures are identical by content to
``doc/layout.png`` and ``doc/layout_part.png``, and every own check
printed the same lines as in release 1.0.3 (record "Release 1.0.3",
sections 4 and 5), apart from the ``cfg`` rows of the PHY interface
report, which now read "no check, async". The figures of that record
stand for this release. The layouts are those of commit ``1f716fa``
(record "Sign-off of both levels from an empty build folder, second
run"), built for the eighth time.

2 Partition
===========

The sign-off command printed the lines below for ``swd_part``, each
with the time at which its check ended, counted from the start of the
run, with checks running side by side on 6 jobs. The ``drc`` check ran
on 69 of the die's 342 windows and judged no marker, and 60,618 markers
lie in 13 rules that stock blocks break too.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  crossings    2 of 2 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  bench        14 of 14 items passed, 734 s
    PASS  electrical   13 of 13 items passed, 865 s
    PASS  parasitics   3 of 3 items passed, 867 s
    PASS  slack        36 of 36 items passed, 869 s
    PASS  corners      11 of 11 items passed, 869 s
    PASS  coverage     3 of 3 items passed, 1209 s
    PASS  routing      6 of 6 items passed, 1460 s
    PASS  rtl          7 of 7 items passed, 1515 s
    PASS  power        3 of 3 items passed, 1584 s
    PASS  macros       15 of 15 items passed, 1776 s
    PASS  ir           2 of 2 items passed, 1886 s
    PASS  gatesim      22 of 22 items passed, 1897 s
    PASS  drc          3 of 3 items passed, 1966 s
    PASS  mutants      2 of 2 items passed, 2339 s
    PASS  exceptions   3 of 3 items passed, 3289 s
    PASS  clocks       10 of 10 items passed, 3289 s
    PASS  constrained  19 of 19 items passed, 3289 s
    PASS  sdc          20 of 20 items passed, 3289 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Top
=====

The sign-off command printed the lines below for ``swd_top``. The
``drc`` check ran on 359 of the die's 1,794 windows and judged no
marker, and 384,364 markers lie in 15 rules that stock blocks break
too.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  design       14 of 14 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  crossings    8 of 8 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 249 s
    PASS  constrained  19 of 19 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  exceptions   3 of 3 items passed, 251 s
    PASS  slack        36 of 36 items passed, 263 s
    PASS  sdc          23 of 23 items passed, 263 s
    PASS  corners      11 of 11 items passed, 270 s
    PASS  rtl          6 of 6 items passed, 284 s
    PASS  bench        15 of 15 items passed, 316 s
    PASS  macros       11 of 11 items passed, 361 s
    PASS  power        4 of 4 items passed, 365 s
    PASS  routing      6 of 6 items passed, 425 s
    PASS  gatesim      22 of 22 items passed, 463 s
    PASS  coverage     3 of 3 items passed, 468 s
    PASS  ir           2 of 2 items passed, 521 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 2390 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_top: 30 passed; not applicable: frozen, antenna, faults, record

This version of the sign-off command printed no note on the bench's run
time. The simulator's logs of the 11 bench runs give 28.4 s of wall
time in all for the partition and 30.6 s for the top.

4 PHY interface
===============

``make phy-interface`` at ``e1e4a0f`` gave the ``cfg`` group as below
(the other groups as in release 1.0.3)::

    cfg     cfg[15:0]                             func   SS      no check, async    no check, async    no arc
    cfg     cfg[15:0]                             func   FF      no check, async    no check, async    no arc
    cfg     cfg[15:0]                             shift  SS      held at 0 by case  held at 0 by case  no arc
    cfg     cfg[15:0]                             shift  FF      held at 0 by case  held at 0 by case  no arc
    cfg     func  SS  arrival   452.5 to   722.1 ps after the apb_pclk edge, no check in the constraints or the PHY's Liberty
    PASS  PHY interface, 4 runs

5 Bad inputs and hand-off
=========================

Every ``-bad`` target and ``make handoff-bad`` saw its bad input fail,
with the same lines as in release 1.0.3::

    bad partition and top floorplans rejected on every expected rule
    east_valid's late rise arc, 200 ps faster, caught
    bad layouts rejected on every expected rule
    inverted cor_valid caught by the final netlist's proof
    a 700 ps core clock caught
    latency above the limit caught at every partition, both latencies
    difference between partitions caught, both latencies
    partition without unwaited corrections caught
    latency above a limit of 3 caught on the netlists at every partition, both latencies
    slow PHY data arcs caught at the data group's setup
    a low VDD at the PHY pins caught
    a chain with a scan enable tied low caught
    unknown cell stops the size split
    an SLVT partition caught
    gap during a load from slots 0 to 2 caught, first and following window
    unknown outputs caught without a core reset
    hand-off refused on a changed GDS and on a level without SIGNOFF PASS

``make handoff`` at ``e1e4a0f`` read both sign-off reports before it
wrote the index::

    INDEX swd_part: sign-off PASS, 3 hand-off files as judged
    INDEX swd_top: sign-off PASS, 11 hand-off files as judged
    INDEX 32 files, swd_part placed 4 times with 1174249 shapes, build/handoff/index.rst
    hand-off in build/handoff: 33 files

Against the manifest of release 1.0.3 (record "Release 1.0.3", section
6), 26 of the 33 files have the same SHA-256 digest. The other seven
are the three PHY Liberty views, whose ``cfg`` comment changed, the two
GDS files, which carry the date of their writing and were not compared
further, and the index and the budget file, whose text names the commit
and the run. The netlists, parasitics, LEF, Liberty and SDC of both
levels are unchanged.

6 Not checked
=============

The run repeated the layouts of the second clean run, so it shows that
the flow is repeatable on this machine and that the views' changed
comment changes no result, not that any layout changed. The sign-off
command's release bars were not applied, because ``signoff run
--release`` fails while ``stale_minimum`` stands in
``signoff/pending``. The DRC deck ran on the command's default draw of
windows. The documents' corrected sentences describe RTL behaviour
that was read in the RTL; no new test was written for them.
Continuous integration of the release commit ran after this record was
written and is not part of it.
