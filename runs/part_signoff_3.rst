.. ---------------------------------------------------------------------------
.. part_signoff_3.rst  Whole sign-off runs of swd_part on the repaired placement
.. ---------------------------------------------------------------------------

==========================================
Sign-off runs of swd_part, SIGNOFF PASS
==========================================

Both runs read the 6_final layout that ``make part`` (8 threads) built
with setup repair at placement (commit ``0890889``, place_repair_1.rst):
96,345 cells, setup +59.3 ps at SS and hold +10.3 ps at FF in the flow's
own report. Nothing else ran beside them but light own checks.

Run 4: ``signoff run signoff/swd_part.toml --record -j 6``
==========================================================

With the patience of 8 the slow-corner constraint audit finished (about
two hours in func mode). Every item of sdc, exceptions, clocks and
constrained passed, and the command failed those four only because the
open items still named them::

    FAIL  sdc          20 of 21 items passed, 9224 s
          fail pending/*: nothing fails under the pending row swd_part:sdc: remove the row
    SIGNOFF FAIL swd_part (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

The four rows were removed (commit ``c665afb``). In this run the
proof step left general mutant 9 unproved (``rtl/part/swd_window.sv:66``,
``load_first`` stuck at 0 in ``load_first || !read_half``). The mutant
is equivalent wherever the window's own assertion
``!load_first || !read_half`` holds at a load: reset, a discard and a
cleared enable all clear ``read_half``, and a first window is loaded
only after one of them. In run 5 the proof step proved it equivalent.

Run 5: ``signoff run signoff/swd_part.toml --record -j 8``
==========================================================

The run ended with SIGNOFF PASS in 7,846 s, peak memory about 38 GB::

    PASS  sdc          20 of 20 items passed, 7846 s
    SIGNOFF PASS swd_part: 27 passed; not applicable: frozen, antenna, rebuilt,
          levels, goals, faults, record

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack (func, SS)     +77.5 ps
hold slack (func, FF)      +9.9 ps
synthesized cells          78,049
placed cells               96,345
utilization                56.7 %
power (workload, TT)       90.5 mW
IR drop                    0.35 %, limit 1 %
lines, branches covered    99.8 %, 98.9 %
mutants caught             100 % general, 85 % control (17 of 20)
``bench_window_cycles``    2,796
timed endpoints            53,548, 2 exceptions, 0 endpoints excepted
DRC                        0 judged markers (69 of 342 windows drawn)
=========================  ==========================================

Notes of the run that limit what it shows: the SRAM timing views are
typical only, so paths that touch them, their power and the IR drop are
estimates; the equivalence check rests 126 of 39,785 compare points on
20,000 random cycles instead of a proof; the DRC deck ran on a sample of
windows and 59,274 markers in 13 rules that stock blocks break too were
not judged; the bench runs took 107 s against the 40 s planned (listed
as bench_time). The control survivors 96, 105 and 107 are those argued
in part_mutants_1.rst.
