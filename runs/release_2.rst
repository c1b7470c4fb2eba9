.. ---------------------------------------------------------------------------
.. release_2.rst  Release 1.0.1 run and hand-off
.. ---------------------------------------------------------------------------

=============
Release 1.0.1
=============

1 Run
=====

Release 1.0.1 is commit ``bfa1e76``. It differs from release 1.0 in
the top's layout: every output of the top has a port buffer of its own
next to its pin, so that the top's timing model agrees with flat timing
(record "Top output port buffers against the timing model"). Between
the clean sign-off run of commit ``1f716fa`` (record "Sign-off of both
levels from an empty build folder, second run") and the release, no
file that a level's build reads changed: the commits in between changed
the run records, the documents, the list of open items and the run that
the hand-off index names. The release was therefore run in the checkout
of that clean run, brought to ``bfa1e76`` with no local change, on the
build folder of that run:

- ``make part top`` printed "inputs unchanged" for every stage from
  synthesis to the top's GDS and views at both levels, so the clean
  run's SIGNOFF PASS at ``swd_part`` and ``swd_top`` and its own checks,
  all passing, stand for the release.
- ``make handoff`` built the hand-off.
- Every ``-bad`` target ran once on the release layouts.

The run started at 22:07:58 and the hand-off ended at 22:09:51; the
``-bad`` targets ran from 22:11:55 to 22:14:14. The sign-off command's
release bars were not applied: ``signoff run --release`` fails on any
open item, so it was not run while ``stale_minimum`` stands in
``signoff/pending``.

2 Sign-off and own checks
=========================

The per-check lines of both levels and the own checks' figures are in
the clean run's record. In short: SIGNOFF PASS at ``swd_part`` (28
checks passed) with setup +56.4 ps at SS and hold +9.2 ps at FF, and at
``swd_top`` (30 checks passed) with setup +141.6 ps and hold +10.3 ps;
flat timing +39.6 ps setup (SS) and +9.9 ps hold (FF); the Liberty check
within 3.0 ps at every port, against a tolerance of 8 ps.

3 Bad inputs
============

Each own check was seen to fail on a bad input, on the layouts of the
release:

=========================  ==============================================================  ======
Check                      Bad input                                                       Caught
=========================  ==============================================================  ======
Floorplan                  the cases of ``tests/cases/floorplan_bad``                      yes
Size                       the cases of ``tests/cases/size_bad``                           yes
Four-state outputs         the core reset left high                                        yes
Fixed latencies            a limit of 2 cycles, at every partition                         yes
PHY interface              PHY data arcs of 1,300 ps at SS                                 yes
Liberty against layout     ``east_valid``'s late rise arc 200 ps faster                    yes
Scan shift                 one partition flop's scan enable tied low                       yes
PHY pin IR                 VDD 20 mV low at every terminal                                 yes
SLVT share                 every partition cell in SLVT                                    yes
Flat timing                a 700 ps core clock                                             yes
=========================  ==============================================================  ======

4 Hand-off
==========

``make handoff`` wrote the 33 files of the manifest to
``build/handoff``. The index names each file's database and stage, the
commit ``bfa1e76`` and the clean sign-off run. Against release 1.0 the
partition's files are the same but for its GDS, whose cell headers carry
the date of the stream-out; the top's files are new but for its LEF,
whose outline and pins did not change; the budgets and the index are
new; the PHY's views are the same.
The manifest is listed below, with each digest cut to 16 characters.

::

    9243f7afbfef1b05  budgets/budgets_func_FF.txt
    72f140513c6425bb  budgets/budgets_func_FF_paths.rpt
    082daac26a526805  budgets/budgets_func_SS.txt
    5a9915ab21f8cedc  budgets/budgets_func_SS_paths.rpt
    2592a7ea01bd68f0  budgets/budgets_shift_FF.txt
    b485cf6fe9d6a185  budgets/budgets_shift_FF_paths.rpt
    47867cf8139e0596  budgets/budgets_shift_SS.txt
    ba1b9a2632251ae9  budgets/budgets_shift_SS_paths.rpt
    a0bc9ec1476e3105  budgets/swd_part_budgets.rst
    b29a6f127bc8514f  index.rst
    5190fa51c70c72c4  link_phy/link_phy.lef
    30e5e490b7a2dac0  link_phy/link_phy.v
    aa1223ad3b3dbb77  link_phy/link_phy_ff.lib
    5b9a87e999197d49  link_phy/link_phy_ss.lib
    f3593fa4a3e4bc54  link_phy/link_phy_tt.lib
    96b6f9d8d669e870  swd_part/swd_part.gds
    f5669f49571ea37c  swd_part/swd_part.lef
    3ad7d9d01cdaba4d  swd_part/swd_part.v
    1c0247fbb7985659  swd_part/swd_part_ff.lib
    5b02e37615ef010f  swd_part/swd_part_ff.spef
    07cb9c08c7de2bb5  swd_part/swd_part_func.sdc
    e9641dbc28bbca72  swd_part/swd_part_shift.sdc
    e5877399e28e02f9  swd_part/swd_part_ss.lib
    5b02e37615ef010f  swd_part/swd_part_ss.spef
    76b2198910d266f3  swd_top/swd_top.gds
    7c6276522bf69ba0  swd_top/swd_top.lef
    f86590a2c7518a2d  swd_top/swd_top.v
    5cb320e95675610e  swd_top/swd_top_ff.lib
    030c2115436e8066  swd_top/swd_top_ff.spef
    71f3ebe29bcba5ae  swd_top/swd_top_func.sdc
    95cb3a16fff07f48  swd_top/swd_top_shift.sdc
    6aa21e02907b818f  swd_top/swd_top_ss.lib
    030c2115436e8066  swd_top/swd_top_ss.spef

The SS and FF parasitics of a level are one extraction, because the
kit's rules hold one RC corner, so their digests match.

5 Correction
============

Section 1 says that no file that a level's build reads changed between
commit ``1f716fa`` and the release. The datasheet, which the sign-off
command reads, did change in that span: its size section gained one
sentence and the measured cells of the top and the block (16,809 and
394,481 in place of 16,915 and 394,587). No plan or limit changed, and
the layouts were not rebuilt. The third clean run, at commit
``4e8ec09``, holds that datasheet and passed at both levels with every
figure of the second run (record "Sign-off of both levels from an empty
build folder, third run").
