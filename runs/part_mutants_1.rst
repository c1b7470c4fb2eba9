.. ---------------------------------------------------------------------------
.. part_mutants_1.rst  Survivors of the partition's mutant check
.. ---------------------------------------------------------------------------

=========================================
Survivors of the partition's mutant check
=========================================

The sign-off command's mutant check of ``swd_part`` passed. Of the 31
general mutants, 30 were caught and mutant 9 was proved equivalent. Of
the 20 control mutants, 17 were caught. The proof step gave no verdict
for the three survivors, whose proof logs are empty. None of them can
change an output of the partition, for the reasons given below, so no
testbench check was added and the 11 runs are unchanged.

Lines from the report::

    PASS  mutants      2 of 2 items passed, 5319 s
          note: survivor 96 (control): rtl/part/swd_part.sv:265: bit 5 of a constant inverted ...
          note: survivor 105 (control): rtl/part/swd_bp_array.sv:962: '!pass_valid' stuck at 1 ...
          note: survivor 107 (control): rtl/part/swd_bp_array.sv:241: 'issue_bank == 2'(memory)' ...

The mutated netlist of the run places the three changes as follows.

======  =====================================  ====================================================
Mutant  Signal                                 Change
======  =====================================  ====================================================
96      ``turnaround_cycles``                  reset value 32 instead of 0
105     ``row_write[1][4]`` (slot 1, row 4)    also set by a merge during a load pass
107     ``sign_read_enable[2]`` (``u_sign2``)  set for ``issue_bank`` 0, 1 and 3 instead of 1 and 2
======  =====================================  ====================================================

Survivors that change no output
===============================

The reason why no output can differ is given below for each survivor.

=======  ====================================================================================
Mutant   Reason
=======  ====================================================================================
96       Only the internal count starts at 32, while the status field ``max_turnaround``
         keeps its reset value of 0, which the regs run checks after reset. The count
         reaches ``max_turnaround`` only at the first edge-sign read of a window loaded
         within 2 cycles of a release, and the released window had the same class table,
         because class writes are refused while ``enable`` is set or a window is busy and a
         load waits for the class walk. A window that reads edge signs has a present class,
         so the released window's last iteration ended with a posterior write, which set
         the count to 1 in both designs.
105      ``!pass_valid`` matters only in a cycle with both ``pass_valid`` and ``s3_valid``.
         Counted from 0 at the first cycle of a window load, the load passes run in cycles
         1 to 4 and the window's first BP cycle reaches stage 3 in cycle 6. The previous
         window's BP cycles left stage 3 before its ``bp_done``, which precedes the release
         that lets the load start, and the cycles issued past its stop are squashed before
         stage 2. The two never coincide, so the row's write enable is the same in every
         cycle.
107      The mutant skips the read of bank 2 in a cycle whose first word is in bank 2, and
         adds reads of it in cycles that start in bank 0 or 3, still one read a bank in a
         cycle. Every round starts at word 0, so a cycle starting at word ``4j + 2`` of
         slot ``r`` comes one or two cycles after a cycle of the same round starting at
         word ``4j`` or ``4j + 1``, in which the mutant reads bank 2 at the same address
         ``21 r + j``. The macro holds its read data, and the word is written only in stage
         4 of the cycles that use it, after its last read in the round, so the data used
         equals a fresh read. Bank 2's read data differs only in cycles that do not use it,
         and no assertion or port reads it.
=======  ====================================================================================

Checks of the arguments
=======================

Each argument rests on one condition in the RTL. A copy of the RTL was
given a monitor for each condition, and the 11 runs were repeated on it
in Verilator. The monitors are not part of the design. They count

* cycles with ``pass_valid`` and ``s3_valid`` both set (105),
* cycles in stage 1 with ``s1_bank`` = 2 whose bank-2 read data differs
  from the data the mutant holds (107), and
* cycles in which a copy of the count with the mutant's reset value
  gives another ``max_turnaround`` than the RTL (96).

Every run passed with all three counts at 0, as listed below for the
four partitions together. The armed reads are the edge-sign reads that
can update ``max_turnaround``.

==========  ===========  =======  =============  =====  ===========  ======
Run         Pass cycles  Overlap  Bank-2 cycles  Stale  Armed reads  Differ
==========  ===========  =======  =============  =====  ===========  ======
workload    60           0        17,640         0      0            0
basic       36           0        5,040          0      8            0
zero        42           0        1,752          0      6            0
gaps        72           0        14,112         0      12           0
regs        108          0        1,344          0      0            0
framer      0            0        0              0      0            0
core_reset  72           0        1,008          0      4            0
apb_reset   24           0        1,008          0      4            0
credits     48           0        2,016          0      8            0
unresolved  48           0        11,592         0      12           0
link_gap    492          0        672            0      0            0
==========  ===========  =======  =============  =====  ===========  ======

One line of the gaps run::

    PROBE swd_tb.dut.u_part_z1.u_engine.u_array pass_cycles 18 overlap 0 bank2_cycles 4284 stale 0

The sign-off run's mutant bench, with no change to the testbench, was
also run with each of mutants 96, 105 and 107 through all 11 runs, and
all 33 runs passed. Mutant 0 still fails the apb_reset run::

    BENCH FAIL [13214.789 ns] source 2 record 1 differs

Before and after
================

The verdicts before and after this work are listed below.

=======  ==================  ====================================================
Mutant   Sign-off verdict    Verdict now
=======  ==================  ====================================================
96       survived            no output change argued, condition seen by monitor
105      survived            no output change argued, condition seen by monitor
107      survived            no output change argued, condition seen by monitor
=======  ==================  ====================================================

Not checked
===========

The three arguments were not proved by a tool. The proof step of the
sign-off command left no result for them, and a proof of the whole
partition was not tried again, because preparing it took 9.9 GB in the
sign-off run. The monitors show the conditions only for the stimulus of
the 11 runs. The four-state simulator was not run, because no run
changed. The mutant bench was run with no other mutant than 0, 96, 105
and 107.
