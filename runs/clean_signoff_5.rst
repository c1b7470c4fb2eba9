.. ---------------------------------------------------------------------------
.. clean_signoff_5.rst  Fifth clean sign-off run, with the window bench
.. ---------------------------------------------------------------------------

===============================================================
Sign-off of both levels from an empty build folder, fifth run
===============================================================

1 Run
=====

Since the fourth run, the commits up to ``fb8b765`` add the window
buffer's own bench to the own checks (``6514dfb``, record "Window
buffer drop rules in a unit bench"), correct figures and wording of the
datasheet and give the top's own IR estimate the partition's signed-off
90.7 mW in place of 90.5 mW (``aca815a``), and reword a comment of the
bump map (``fb8b765``). A fresh checkout of that commit ran ``make -k signoff
THREADS=8`` with an empty build folder. It started at 06:42:49 and ended
at 08:29:12 (1 h 46 min) with make's exit status 0. Both levels ended
with SIGNOFF PASS, and every own check passed, the new window check
included. The partition's layout took 4 min 26 s from synthesis to its
timing views.

No figure moved. The sign-off runs left ``runs/signoff.csv`` unchanged,
both layout pictures are identical by content to ``doc/layout.png`` and
``doc/layout_part.png``, and the own checks printed every line of the
fourth clean run again. The final DEF, netlist and parasitics of both
levels equal those of the fourth run line for line, apart from date
lines, so the layouts are those of the second clean run (commit
``1f716fa``), built for the fourth time.

2 Partition
===========

The sign-off command printed the lines below for ``swd_part``. Each
line gives the time at which its check ended, counted from the start of
the run, with checks running side by side on 6 jobs. The ``drc`` check
ran on 69 of the die's 342 windows and judged no marker; 60,618 markers
lie in 13 rules that stock blocks break too.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  crossings    2 of 2 items passed, 144 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  parasitics   3 of 3 items passed, 736 s
    PASS  electrical   13 of 13 items passed, 736 s
    PASS  slack        36 of 36 items passed, 740 s
    PASS  corners      11 of 11 items passed, 740 s
    PASS  coverage     3 of 3 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 1202 s
    PASS  power        3 of 3 items passed, 1504 s
    PASS  routing      6 of 6 items passed, 1576 s
    PASS  macros       15 of 15 items passed, 1674 s
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  bench        14 of 14 items passed, 1882 s
    PASS  gatesim      22 of 22 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2036 s
    PASS  mutants      2 of 2 items passed, 2406 s
    PASS  exceptions   3 of 3 items passed, 3246 s
    PASS  constrained  19 of 19 items passed, 3247 s
    PASS  clocks       10 of 10 items passed, 3247 s
    PASS  sdc          20 of 20 items passed, 3248 s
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
The bench check noted that the 11 runs took 44 s in all. The partition's
run printed no bench time, which the command reports only above 40 s.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  crossings    8 of 8 items passed, 66 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  rtl          6 of 6 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 328 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  corners      11 of 11 items passed, 333 s
    PASS  exceptions   3 of 3 items passed, 440 s
    PASS  constrained  19 of 19 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 440 s
    PASS  macros       11 of 11 items passed, 441 s
    PASS  sdc          23 of 23 items passed, 442 s
    PASS  bench        15 of 15 items passed, 464 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  routing      6 of 6 items passed, 532 s
    PASS  gatesim      22 of 22 items passed, 588 s
    PASS  coverage     3 of 3 items passed, 632 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  lvs          7 of 7 items passed, 656 s
    PASS  mutants      2 of 2 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 2542 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swd_top: 30 passed; not applicable: frozen, antenna, faults, record
    PASS  macro orientation            mirrored only

The slack items of mode ``shift`` read +5,602.9 ps of setup at SS and
+9.2 ps of hold at FF at the partition, and +328.7 ps and +10.3 ps at
the top.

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
    CASE gap_first_load ok
    CASE gap_low_load ok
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

The size split printed the unit tables of the datasheet (sections 10.2
and 10.3) exactly. The surviving mutants are again the partition's 96,
105 and 107 and the top's 14, 23, 28 and 98. The proof step runs each
survivor's proof under a CPU limit of 20 s, and none of the seven
proofs ended inside it, as the command line beside each proof log
shows::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof96.blif; strash; miter proof.aig; ...'

5 Figures quoted in the documents
=================================

The documents take the figures below from this run. The bench lines
come from the top's sign-off bench logs. The longest turnaround and the
longest window are those of the ``unresolved`` run, and ``basic`` and
``gaps`` also reach a turnaround of 9 cycles::

    [23684.300 ns] partition 0: windows 4 dropped 0 max_window 3048 max_turnaround 9
    [23984.300 ns] partition 3: windows 4 dropped 0 max_window 3048 max_turnaround 9

``make phy-interface`` gave the pin groups of the PHY below (ps)::

    Group   Pins                                  Mode   Corner  Worst setup        Worst hold         PHY clock-to-out
    data    rx_data[63:0], rx_valid, rx_tag[3:0]  func   SS      +336.9             +464.2             380.0 to 382.3
    data    rx_data[63:0], rx_valid, rx_tag[3:0]  func   FF      +919.8             +36.1              70.0
    data    rx_data[63:0], rx_valid, rx_tag[3:0]  shift  SS      +9225.9            +464.2             380.0 to 382.3
    data    rx_data[63:0], rx_valid, rx_tag[3:0]  shift  FF      +9808.8            +36.1              70.0
    status  status[7:0]                           func   SS      +1084.5 max delay  no check, async    no arc
    status  status[7:0]                           func   FF      +1094.4 max delay  no check, async    no arc
    status  status[7:0]                           shift  SS      +1084.5 max delay  no check, async    no arc
    status  status[7:0]                           shift  FF      +1094.4 max delay  no check, async    no arc

    cfg     func  SS  arrival   452.5 to   722.1 ps after the apb_pclk edge, no check in the constraints or the PHY's Liberty

    Mode   Corner  PHY clk early  PHY clk late  Receive early  Receive late  Liberty arc     PHY insertion
    func   SS      479.8          538.3         479.2          552.8         530.0 to 532.3  150.0 inside the arc
    func   FF      272.9          305.8         274.9          322.9         70.0            none credited
    shift  SS      479.8          538.3         479.2          552.8         530.0 to 532.3  150.0 inside the arc
    shift  FF      272.9          305.8         274.9          322.9         70.0            none credited

The partition's SS timing view gives the insertion from its
``core_clk`` pin to its registers as 277.5 ps (earliest, rising) to
343.7 ps (latest, falling) at the smallest input transition. The top's
floorplan log reports the PHY keep-out as follows::

    keepout: 471 rows cut, 195 routing blockages

6 Bad inputs and hand-off
=========================

``make handoff`` then ran in the same checkout from 08:44:53 to
08:46:26 and wrote 33 files. Against the manifest of release 1.0.1
(record "Release 1.0.1"), every file has the same digest except the two
GDS files, which carry the date of their writing, the index and the
budget file, whose text names the commit and the run. The budget table
itself, and every figure in it, is unchanged.

Every ``-bad`` target ran once on these layouts, from 08:46:26 to
08:48:28 (make's exit status 0), and each saw its bad input fail::

    bad floorplan rejected on every expected rule
    a chain with a scan enable tied low caught
    unknown outputs caught without a core reset
    latency above the limit caught at every partition, both latencies
    difference between partitions caught, both latencies
    partition without unwaited corrections caught
    gap during a load from slots 0 to 2 caught, first and following window
    a low VDD at the PHY pins caught
    an SLVT partition caught
    a 700 ps core clock caught
    slow PHY data arcs caught at the data group's setup
    bad layouts rejected on every expected rule
    unknown cell stops the size split
    east_valid's late rise arc, 200 ps faster, caught

7 Continuous integration
========================

``.ci/run`` ran from a fresh clone of commit ``0341c2f``, which adds
this record, with an empty build folder and an empty home folder, after
the sign-off run had ended. It passed in 1,262 s (09:00:45 to
09:21:47). The partition's mutant check ended after 583 s and the top's
after 1,092 s, both with the survivors listed above, and the window
check and its bad input ran among the other steps::

    WINDOW PASS
    gap during a load from slots 0 to 2 caught, first and following window
    other steps exit 0, top mutant check exit 0

Not checked
===========

The run repeated the layouts of the second run, so it shows that the
flow is repeatable, not that any layout changed. The top's own IR
estimate, which now draws 90.7 mW for each partition, is a report of the
flow and no document quotes it. The sign-off bench times of the
partition were not printed. The top-level bench places no gap in a load
cycle, so the window check covers that rule at the buffer's ports only.
