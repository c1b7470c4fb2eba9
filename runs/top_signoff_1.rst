.. ---------------------------------------------------------------------------
.. top_signoff_1.rst  First whole sign-off run of swd_top
.. ---------------------------------------------------------------------------

=============================
First sign-off run of swd_top
=============================

``signoff run signoff/swd_top.toml --record -j 4`` ran on the 7_eco
layout that ``make top`` rebuilt from commit ``b09aa65``, with the
testbench of commit ``dab28ed`` (the crossing-sign check of the regs
run). It ran beside the partition's runs, which is why the mutant and
DRC checks took over two hours.

The run ended with SIGNOFF FAIL. 28 checks passed, and gatesim and
levels failed::

    FAIL  gatesim      21 of 22 items passed, 2729 s
          fail final/test=regs: fails from seed1, seed2, seed3, ones:
          BENCH FAIL [4013.300 ns] apb_pready outside an access phase
    FAIL  levels       0 of 1 items passed, 0 s
          fail swd_part: no run of its own has judged this GDS
    SIGNOFF FAIL swd_top (not signed off): 28 passed; failed: gatesim, levels

The gate-level failure came from the testbench. The regs run shifts the
scan chains to check that the PHY configuration pins stay at 0. In the
routed netlist the chains are stitched, so the shift scrambles the APB
bridge, and its ``apb_pready`` rose with no access in progress. The RTL
and the synthesized netlist have no chains and passed. The APB checks
now pause from the shift to the end of both resets, as the east and
core checks already did, and the run passes on the routed netlist from
all four start states. Bench, gatesim, coverage and mutants were then
run again (see below).

The levels check needs a passing whole run of the partition on the same
GDS. The partition's whole run (part_signoff_2) failed four checks on
the time-out of its constraint audit, so this check stays open until
both whole runs are repeated.

The figures of the run are listed below.

=========================  ==================================================
Figure                     Value
=========================  ==================================================
setup slack (func, SS)     +147.9 ps, at a port of the scan chains
hold slack (func, FF)      +11.1 ps
synthesized cells          11,902
placed cells               16,472 (the partitions and the PHY aside)
die                        447.4 x 391.2 um (1.14 : 1)
power (workload, TT)       55.3 mW, 50.1 mW of it in the PHY
IR drop                    1.35 % (VDD), 1.04 % (VSS), limit 2 %, both at the PHY
lines, branches covered    99.1 %, 98.2 %
mutants caught             90 % general (27 of 30), 95 % control (19 of 20)
``bench_window_cycles``    2,796
DRC                        0 judged markers, 360 of 1,800 windows drawn
=========================  ==================================================

The top is timed by the partitions' and the PHY's Liberty views, so its
slack leaves out paths inside the partitions. The flat timing of both
levels is given in checks_1.rst. The mutant survivors 14, 23, 28 and 98
are argued in top_mutants_1.rst. Mutant 27 is now caught.

Runs after the whole run
========================

``signoff run signoff/swd_top.toml --only bench,gatesim,coverage,mutants
--record`` ran with the testbench of commit ``4bf8fd2``. Bench (15 of
15), coverage (3 of 3) and gatesim (22 of 22) passed. The mutant check
had not ended when this record was written.
