.. ---------------------------------------------------------------------------
.. size_split_1.rst  Size plan from the committed unit split
.. ---------------------------------------------------------------------------

=======================================
Size plan from the committed unit split
=======================================

The unit tables of the datasheet (section 10) were first filled by a
split of the placed cells that was made once and is not in the
repository. ``scripts/size_split.py`` now makes that split from the
final netlist and DEF of a level, by the counting rules of section
10.1, and ``make size-split`` prints both levels' tables. It ran on the
layouts of the run record "Sign-off of both levels from an empty build
folder, second run", which the third run repeated cell for cell. The
datasheet's measured counts are its output, and each plan is the count
rounded to the nearest 100. The RTL and the layouts are unchanged.

Rules
=====

Writing the rules out as a script showed four gaps in the text of
section 10.1, which now states them:

* The rule that a gate counts with the unit whose registers it feeds
  would put the next-state logic of the check state into the array.
  The array now counts its registers and clock gates only, and the
  gates in front of them count with the update network.
* A gate that feeds registers of several units counts with the first of
  them in the unit table (2,584 partition gates, most of them update
  scatter that also feeds the crossing signs, and 144 top gates).
* A gate that feeds no register (only ports, macro pins or scan inputs)
  counts with the unit whose registers drive it (195 partition gates,
  all inverters, and 800 top gates, 784 of them inverters).
* Gates that repair restructures (``remap`` names) count as logic by
  what they feed, so timing repair holds buffers only.

A hold buffer counts as scan only if every load is a scan input or a
scan output. The 11 partition buffers that also delay a functional pin
stay with hold repair.

Results
=======

The table compares the earlier split with the script's, for the same
partition layout. The top's earlier column was taken from the layout of
an earlier run (16,915 cells), so its rows differ by the layout as well
and are not listed.

=========================  =======  ======  ======  ========
Partition unit             Earlier  Script  Plan    Old plan
=========================  =======  ======  ======  ========
Check-state array          8,286    8,286   8,300   8,300
Read network               17,694   17,533  17,500  17,700
Update network             30,468   30,446  30,400  30,500
Lanes                      8,405    8,893   8,900   8,400
Accumulators and residual  5,582    5,661   5,700   5,600
Window buffer              735      758     800     700
Post-processor             934      931     900     900
Commit unit                2,308    2,319   2,300   2,300
Control                    2,357    2,222   2,200   2,400
SRAM ports                 1,280    1,243   1,200   1,300
Scan                       2,747    2,737   2,700   2,700
Timing repair              10,896   10,653  10,700  10,900
Hold repair                1,203    1,213   1,200   1,200
Clock tree                 1,165    1,165   1,200   1,200
Port buffers               358      358     400     400
Total                      94,418   94,418  94,400  94,500
=========================  =======  ======  ======  ========

The lanes gain 488 cells. The script counts 2,756 gates with the lanes
whose inputs are not lane registers alone, among them the gates that
pick the edge signs from the memory data, and it finds 957 lane stage
registers where the earlier text gave 971. Timing repair has 243 cells
fewer, which the earlier split probably took from the restructured
gates. Scan and hold repair differ by the 11 shared hold buffers and
one buffer of the ``scan_en`` tree. The
plans of the partition, the top and the block are now 94,400, 17,000
and 394,600 cells, and ``make check-size`` passes against them::

    PASS  plan                 partition 94,400 (units 94,400), top 17,000 (units 17,000), block 394,600 (4 x partition + top = 394,600)
    PASS  partition cells      94,418 cells, plan 94,400 +/- 10% (84,960 to 103,840), +0.0%
    PASS  top cells            16,809 cells, plan 17,000 +/- 10% (15,300 to 18,700), -1.1%
    PASS  block cells          394,481 cells, plan 394,600 +/- 10% (355,140 to 434,060), -0.0%

The script reads the partition in 6.4 s and the top in 1.6 s. Its
totals equal the size check's counts of the same DEF files, and it
stops on a cell that no rule places, on an unparsed netlist statement,
on a DEF that ends inside its components, and on a netlist and DEF that
do not list the same cells. ``make size-split-bad`` renames one top gate
out of every known pattern and must see the split stop::

    size split: no unit for INVx1_ASAP7_75t_R spare_12553_
    unknown cell stops the size split

Not checked
===========

The earlier split cannot be run again, so the causes of its
differences from the script are inferred from the script's own counts.
The rules decide the unit of a gate by the registers that it feeds and
reads, not by the RTL statement it came from, so a unit's count is an
estimate of the logic behind it, not an exact one.
