.. ---------------------------------------------------------------------------
.. part_signoff_2.rst  Second whole sign-off run of swd_part
.. ---------------------------------------------------------------------------

=================================
Second sign-off run of swd_part
=================================

``signoff run signoff/swd_part.toml --record -j 6`` ran on the 6_final
layout that ``make part`` rebuilt from commit ``b09aa65`` (8 threads).
The flow gave the same figures as before: 94,260 cells, setup +61.9 ps
at SS and hold +10.8 ps at FF in its own report.

Two earlier starts of the same run were stopped by the machine's
out-of-memory killer, once beside the top's flow and a mutant run, and
once beside flat timing and a testbench job. The command then ran with
six jobs, and its peak stayed at 30 GB.

The run ended with SIGNOFF FAIL. 23 checks passed. The four checks that
read the constraint audit at the slow corner (sdc, exceptions, clocks
and constrained) failed because the audit had not finished after
60 minutes::

    ERROR sdc          0 of 1 items passed, 6828 s
          error run: openroad had not finished after 60 minutes (patience = 3
          triples every time-out); see .../timing/func/SS/audit.log
    SIGNOFF FAIL swd_part (not signed off): 23 passed; failed: clocks, sdc,
          constrained, exceptions

The audit in shift mode finished within the time, and the same audit of
the top took under 20 minutes. The configuration now sets a patience of
8, and the four checks were run again on their own (see below).

The figures of the run are listed below.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack (func, SS)     +78.4 ps
hold slack (func, FF)      +6.3 ps
synthesized cells          78,049 (77,504 without buffers and ties)
placed cells               94,260
utilization                56.4 %
power (workload, TT)       90.6 mW, 80.5 mW of it in the SRAMs
IR drop                    0.32 % (VDD), 0.29 % (VSS), limit 1 %
lines, branches covered    99.8 %, 98.9 %
mutants caught             100 % general, 85 % control (17 of 20)
``bench_window_cycles``    2,796 (longest window 3,048)
DRC                        0 judged markers
=========================  ==========================================

Power, IR drop and the paths that touch the SRAMs are estimates, since
the SRAM views are typical only and their power is the 3 mW each that
the requirements state. The three surviving control mutants are argued
in part_mutants_1.rst.

The testbench changed after this run started (a crossing-sign check in
the regs run, and the APB checks paused during scan shift), so bench,
gatesim, coverage and mutants were run again with the new testbench.

Runs after the whole run
========================

``signoff run signoff/swd_part.toml --only
sdc,exceptions,clocks,constrained -j 2`` was started with the patience
of 8. It had not ended when this record was written, so the four checks
stay open.

``signoff run signoff/swd_part.toml --only bench,gatesim,coverage,mutants
--record`` ran with the testbench of commit ``4bf8fd2``. All four checks
passed, with the same three surviving control mutants::

    PASS  bench        14 of 14 items passed, 890 s
          note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1315 s
    PASS  gatesim      22 of 22 items passed, 2029 s
    PASS  mutants      2 of 2 items passed, 2569 s
    figures: bench_window_cycles=2796
