.. ---------------------------------------------------------------------------
.. release_4.rst  Release 1.0.3 run and hand-off
.. ---------------------------------------------------------------------------

=============
Release 1.0.3
=============

1 Run
=====

Release 1.0.3 adds no design change to release 1.0.2. Its own checks
now include the equivalence proof of the partition's final netlist
(record "Equivalence proof of the routed partition") and the fixed
latencies on the final netlists of both levels (record "Fixed
latencies on the final netlists"), which no clean run had made before.
A fresh checkout of commit ``c6104e7`` ran ``make signoff`` and the
``-bad`` targets with an empty build folder. The hand-off was then
built again in the same folder at commit ``5800d79``, which only names
this record in the hand-off index, and no stage of either level was
redone. Make's exit status was 0 each time.

=====================================================  ====================  ===========
Command                                                Time                  Length
=====================================================  ====================  ===========
``make -k signoff THREADS=8``                          19:43:41 to 21:58:08  2 h 14 min
``make handoff THREADS=8``                             21:58:08 to 22:00:27  2 min 19 s
every ``-bad`` target and ``make handoff-bad``         22:00:27 to 22:05:37  5 min 10 s
``make handoff THREADS=8`` at ``5800d79``              22:10:57 to 22:12:44  1 min 47 s
=====================================================  ====================  ===========

Both levels ended with SIGNOFF PASS and every own check passed.

The release commit adds this record and documents to ``5800d79``. The
commits after ``c6104e7`` change the hand-off's run name, the run
records and the README, which no level's build step and no check reads,
so this run stands for the release. The git tag ``v1.0.3`` marks the
release commit.

No figure moved. The sign-off runs left ``runs/signoff.csv``
unchanged, both layout pictures are identical by content to
``doc/layout.png`` and ``doc/layout_part.png``, and the final DEF,
netlist and parasitics of both levels equal those of release 1.0.2
line for line, apart from date lines. The layouts are those of commit
``1f716fa`` (record "Sign-off of both levels from an empty build
folder, second run"), built for the seventh time.

2 Partition
===========

The sign-off command printed the lines below for ``swd_part``.
Each line gives the time at which its check ended, counted from the
start of the run, with checks running side by side on 6 jobs. The
``drc`` check ran on 69 of the die's 342 windows and judged no marker,
and 60,618 markers lie in 13 rules that stock blocks break too. The
bench check noted that the 11 runs took 45 s in all.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  crossings    2 of 2 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 536 s
    PASS  macros       15 of 15 items passed, 811 s
    PASS  bench        14 of 14 items passed, 824 s
    PASS  parasitics   3 of 3 items passed, 1042 s
    PASS  electrical   13 of 13 items passed, 1042 s
    PASS  slack        36 of 36 items passed, 1045 s
    PASS  corners      11 of 11 items passed, 1046 s
    PASS  coverage     3 of 3 items passed, 1465 s
    PASS  power        3 of 3 items passed, 1560 s
    PASS  routing      6 of 6 items passed, 1987 s
    PASS  drc          3 of 3 items passed, 2382 s
    PASS  ir           2 of 2 items passed, 2404 s
    PASS  gatesim      22 of 22 items passed, 2418 s
    PASS  rtl          7 of 7 items passed, 2617 s
    PASS  mutants      2 of 2 items passed, 2906 s
    PASS  exceptions   3 of 3 items passed, 4137 s
    PASS  constrained  19 of 19 items passed, 4138 s
    PASS  clocks       10 of 10 items passed, 4138 s
    PASS  sdc          20 of 20 items passed, 4138 s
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
too. The bench check noted that the 11 runs took 42 s in all.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 76 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        36 of 36 items passed, 97 s
    PASS  corners      11 of 11 items passed, 101 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  exceptions   3 of 3 items passed, 319 s
    PASS  constrained  19 of 19 items passed, 321 s
    PASS  clocks       16 of 16 items passed, 322 s
    PASS  sdc          23 of 23 items passed, 338 s
    PASS  placement    4 of 4 items passed, 341 s
    PASS  rtl          6 of 6 items passed, 400 s
    PASS  macros       11 of 11 items passed, 432 s
    PASS  bench        15 of 15 items passed, 452 s
    PASS  power        4 of 4 items passed, 483 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  gatesim      22 of 22 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  ir           2 of 2 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 2442 s
    PASS  drc          3 of 3 items passed, 3079 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_top: 30 passed; not applicable: frozen, antenna, faults, record

4 Figures
=========

The documents take the figures below from this run. Timing, power, IR,
coverage, mutant and outline figures come from the two sign-off
reports, and the others from the own checks named.

==================================  ========================================  ================================
Figure                              Value                                     Source
==================================  ========================================  ================================
partition slack, ``func``           setup +56.4 SS, +440.7 FF, hold +27.2     sign-off report, ``swd_part``
                                    SS, +9.2 FF (ps)
partition slack, ``shift``          setup +5,602.9 SS, +5,774.1 FF, hold      sign-off report, ``swd_part``
                                    +27.2 SS, +9.2 FF (ps)
top slack, ``func``                 setup +141.6 SS, +350.2 FF, hold +30.5    sign-off report, ``swd_top``
                                    SS, +10.3 FF (ps)
top slack, ``shift``                setup +328.7 SS, +711.5 FF, hold +30.5    sign-off report, ``swd_top``
                                    SS, +10.3 FF (ps)
workload power at TT                partition 90.73 mW, block 418.20 mW       sign-off reports
IR drop                             partition 2.781 mV (0.397%), top          sign-off reports
                                    10.047 mV (1.435%), of 0.70 V
coverage, lines and branches        partition 99.82% and 98.89%, top 99.11%   sign-off reports
                                    and 98.22%
mutants, general and control        partition 100% and 85%, top 90% and 95%   sign-off reports
utilization                         partition 55.9% at sign-off, 55.1%        sign-off report, floorplan check
                                    after placement
outline                             459.324 x 382.590 um, 1.201 : 1,          floorplan check
                                    channels 11.88 um
window cycles                       2,796 in the workload, longest 3,048      sign-off bench
SLVT share                          25.5% (partition 26.5%, top 1.4%)         ``make slvt``
Liberty against flat timing         largest difference 3.0 ps, limit 8 ps     ``make check-liberty``
==================================  ========================================  ================================

The utilization of the sign-off report counts cells, taps and macros
over the core of the final layout, and that of the floorplan check the
placed design before the clock tree and timing repair.

5 Own checks
============

The own checks printed the lines below, among others. They are the
same as in release 1.0.2, and two checks are new. ``make
latency-netlist`` gave the same lines as ``make latency`` in all 11
runs, and ``make equiv-final`` ended with the equivalence checker's
verdict that the partition's final netlist equals its RTL, with exit
status 0 (the checker's own lines are in the tool list, section 5).

::

    floorplan check: PASS (0 rules failed)
    PASS  die aspect                   1.201 : 1, accepted 1.18 to 1.22 : 1
    PASS  channel width                north 11.88 um, south 11.88 um, at most 12
    SCAN SHIFT PASS: 8 chains, 1683 cycles
    SCAN SHIFT PASS: 36 chains, 1983 cycles
    XPROP PASS: control outputs known from 10 APB cycles into reset
    latency u_part_x0: PHY pins to syn_* 4 cycles over 18 rounds; cor_* to east_* 4 cycles over 10 beats (10 without a wait, ...)
    latency u_part_z1: PHY pins to syn_* 4 cycles over 18 rounds; cor_* to east_* 4 cycles over 10 beats (0 without a wait, ...)
    PASS  u_part_x0: 150 corrections reached east_* without a wait
    PASS  u_part_x1: 10 corrections reached east_* without a wait
    PASS  u_part_z0: 16 corrections reached east_* without a wait
    PASS  u_part_z1: 16 corrections reached east_* without a wait
    WINDOW PASS
    PASS  power  VDD  drop    5.82 mV   0.83% of 0.700 V, limit 2%  at 35.5000 191.3200
    PASS  ground VSS  drop    9.56 mV   1.37% of 0.700 V, limit 2%  at 40.5000 191.3200
    PASS  SLVT share 25.5% of 394481 cells, limit 28%
    FLAT func  SS  setup WNS     39.6 TNS        0.0  hold WNS     28.6 TNS        0.0 ps
    FLAT func  SS  boundary setup WNS     82.2  hold WNS     84.2 ps
    FLAT func  FF  setup WNS    332.0 TNS        0.0  hold WNS      9.9 TNS        0.0 ps
    FLAT func  FF  boundary setup WNS    332.0  hold WNS     35.0 ps
    FLAT shift SS  setup WNS    340.2 TNS        0.0  hold WNS     28.6 TNS        0.0 ps
    FLAT shift FF  setup WNS    707.1 TNS        0.0  hold WNS      9.9 TNS        0.0 ps
    PASS  PHY interface, 4 runs
    PASS  partition cells      94,418 cells, plan 94,400 +/- 10% (84,960 to 103,840), +0.0%
    PASS  top cells            16,809 cells, plan 17,000 +/- 10% (15,300 to 18,700), -1.1%
    PASS  block cells          394,481 cells, plan 394,600 +/- 10% (355,140 to 434,060), -0.0%
    LIBERTY CHECK PASS within 8 ps

The latency lines above are those of the workload run. The sign-off
bench gave the longest window and turnaround in the ``unresolved``
run::

    [23684.300 ns] partition 0: windows 4 dropped 0 max_window 3048 max_turnaround 9
    [23784.300 ns] partition 1: windows 4 dropped 0 max_window 3048 max_turnaround 9

``make phy-interface`` gave the data group of the PHY as below (ps)::

    data    rx_data[63:0], rx_valid, rx_tag[3:0]  func   SS      +336.9             +464.2             380.0 to 382.3
    data    rx_data[63:0], rx_valid, rx_tag[3:0]  func   FF      +919.8             +36.1              70.0
    status  status[7:0]                           func   SS      +1084.5 max delay  no check, async    no arc

6 Bad inputs and hand-off
=========================

Every ``-bad`` target and ``make handoff-bad`` saw its bad input fail.
The lines of ``make latency-netlist-bad`` and ``make equiv-final-bad``
are new::

    bad partition and top floorplans rejected on every expected rule
    a chain with a scan enable tied low caught
    unknown outputs caught without a core reset
    latency above the limit caught at every partition, both latencies
    difference between partitions caught, both latencies
    partition without unwaited corrections caught
    latency above a limit of 3 caught on the netlists at every partition, both latencies
    gap during a load from slots 0 to 2 caught, first and following window
    a low VDD at the PHY pins caught
    an SLVT partition caught
    a 700 ps core clock caught
    slow PHY data arcs caught at the data group's setup
    bad layouts rejected on every expected rule
    unknown cell stops the size split
    east_valid's late rise arc, 200 ps faster, caught
    inverted cor_valid caught by the final netlist's proof
    hand-off refused on a changed GDS and on a level without SIGNOFF PASS

``make handoff`` at ``5800d79`` read both sign-off reports before it
wrote the index::

    INDEX swd_part: sign-off PASS, 3 hand-off files as judged
    INDEX swd_top: sign-off PASS, 11 hand-off files as judged
    INDEX 32 files, swd_part placed 4 times with 1174249 shapes, build/handoff/index.rst
    hand-off in build/handoff: 33 files

The manifest lists the 33 files with their SHA-256 digests, shortened
below to 16 digits. Against the manifest of release 1.0.2 (record
"Release 1.0.2") every file has the same digest except the two GDS
files, which carry the date of their writing, and the index and the
budget file, whose text names the commit and the run.

::

    9243f7afbfef1b05  budgets/budgets_func_FF.txt
    72f140513c6425bb  budgets/budgets_func_FF_paths.rpt
    082daac26a526805  budgets/budgets_func_SS.txt
    5a9915ab21f8cedc  budgets/budgets_func_SS_paths.rpt
    2592a7ea01bd68f0  budgets/budgets_shift_FF.txt
    b485cf6fe9d6a185  budgets/budgets_shift_FF_paths.rpt
    47867cf8139e0596  budgets/budgets_shift_SS.txt
    ba1b9a2632251ae9  budgets/budgets_shift_SS_paths.rpt
    db8b07cbc2c6afb4  budgets/swd_part_budgets.rst
    e25e2fb4a198f331  index.rst
    5190fa51c70c72c4  link_phy/link_phy.lef
    30e5e490b7a2dac0  link_phy/link_phy.v
    aa1223ad3b3dbb77  link_phy/link_phy_ff.lib
    5b9a87e999197d49  link_phy/link_phy_ss.lib
    f3593fa4a3e4bc54  link_phy/link_phy_tt.lib
    c02d5e561ddb05e4  swd_part/swd_part.gds
    f5669f49571ea37c  swd_part/swd_part.lef
    3ad7d9d01cdaba4d  swd_part/swd_part.v
    1c0247fbb7985659  swd_part/swd_part_ff.lib
    5b02e37615ef010f  swd_part/swd_part_ff.spef
    07cb9c08c7de2bb5  swd_part/swd_part_func.sdc
    e9641dbc28bbca72  swd_part/swd_part_shift.sdc
    e5877399e28e02f9  swd_part/swd_part_ss.lib
    5b02e37615ef010f  swd_part/swd_part_ss.spef
    144ca9ca8bf90371  swd_top/swd_top.gds
    7c6276522bf69ba0  swd_top/swd_top.lef
    f86590a2c7518a2d  swd_top/swd_top.v
    5cb320e95675610e  swd_top/swd_top_ff.lib
    030c2115436e8066  swd_top/swd_top_ff.spef
    71f3ebe29bcba5ae  swd_top/swd_top_func.sdc
    95cb3a16fff07f48  swd_top/swd_top_shift.sdc
    6aa21e02907b818f  swd_top/swd_top_ss.lib
    030c2115436e8066  swd_top/swd_top_ss.spef

7 Not checked
=============

The run repeated the layouts of the second clean run, so it shows that
the flow is repeatable and that the two new own checks pass in a clean
run, not that any layout changed. The sign-off command's release bars
were not applied, because ``signoff run --release`` fails while
``stale_minimum`` stands in ``signoff/pending``. The DRC deck ran on
the command's default draw of windows. Continuous integration of the
release commit ran after this record was written and is not part of it.
