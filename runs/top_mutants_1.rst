.. ---------------------------------------------------------------------------
.. top_mutants_1.rst  Survivors of the top's mutant check
.. ---------------------------------------------------------------------------

===================================
Survivors of the top's mutant check
===================================

The sign-off command's mutant check of ``swd_top`` passed with 26 of 30
general mutants and 19 of 20 control mutants caught. Its proof step did
not run, because Yosys was stopped while mapping the whole design, so
none of the five survivors was tried for equivalence. One of them
changes the outputs and is now caught by the testbench. The other four
change no output, for the reasons given below.

Lines from the report::

    PASS  mutants      2 of 2 items passed, 2585 s
          note: survivors were not tried for equivalence: yosys exited with -9
          note: survivor 14 (all): rtl/top/swd_spine_station.sv:19: ...
          note: survivor 23 (all): rtl/part/swd_bp_array.sv:1057: ...
          note: survivor 27 (all): rtl/part/swd_bp_array.sv:791: ...
          note: survivor 28 (all): rtl/part/swd_bp_array.sv:109: ...
          note: survivor 98 (control): rtl/part/swd_commit.sv:252: ...

Crossing sign (27)
==================

Mutant 27 inverts one edge sign of ``u_part_z1`` in the scatter from
lanes to check positions, where the edge is rotated by ``b`` = 5. Only
the crossing signs read that sign, and only for edges with ``dr`` = 1
from round 2. In the default class table the only such edges at
``b`` = 5 are edge 1 of split_left_two and edge 1 of hook_left, both at
``a`` = 0. They reach the same checks, so the fault at edge 1 inverts
each crossing sign twice, and at any other edge number it never acts.

The regs run now ends with a table of seven classes in which edge ``k``
alone has ``dr`` = 1 and ``b`` = 5. With zero detectors the crossing
signs must stay 0, and the window after the first must commit a least
posterior of 30. Each of the 84 faults of this kind (edge number, row
parity and position) was inserted into a copy of the RTL, and every one
failed the run at this check. The mutant bench of the sign-off run,
rebuilt with the new testbench, fails the regs run with mutant 27 in
source 3 (``u_part_z1``) alone::

    BENCH FAIL [32006.343 ns] crossing signs, window 1: source 3 sent 2 records,
      expected min_llr 30 after 1 iteration
      window 8 iterations 1 converged 1 pushed 0 pairs 0 min_llr 15 low_count 0 first_round 7

With no mutant selected, all 11 runs of that bench pass, and mutant 0
still fails the apb_reset run. All 11 runs also pass on the RTL in
Verilator and in the four-state simulator.

Survivors that change no output
===============================

The four remaining survivors are listed below with the reason why no
output can differ.

=========  =================================  ======================================================
Mutant     Change                             Reason
=========  =================================  ======================================================
14         ``u_inbound_z0_0`` keeps its       The station's data half is not reset and carries the
           valids through a core reset        synchronized core reset beside the valids, so a valid
                                              let through in reset reaches ``u_part_z0`` together
                                              with ``rst_n`` = 0. The partition's ports are closed
                                              then, and the capture registers that such a valid
                                              loads are loaded again by every valid that is used.
23         bit 14 of a check state selected   The residual reads only bits 17 (``acc``) and 18
           for the residual stuck at 1        (``det``) of the selected state, so bit 14 drives no
                                              logic.
28         one check-row clock gate of        The row registers have no reset, so the open gate in
           ``u_part_z0`` stays closed in      reset only loads them with values that nothing reads.
           reset                              After every reset the partition starts with a first
                                              window, whose load and initialization passes write
                                              every row of every slot from the new detectors
                                              before BP or the post-processor reads the array.
98         ``scan_round[1]`` of               The change acts only while ``scan_active`` is 0, and
           ``u_part_x0.u_commit`` cleared     ``scan_round`` only decides when an active scan ends.
           while the scan is idle             A scan starts only on ``accept``, which sets
                                              ``scan_round`` to 0 in the same cycle, and ``accept``
                                              cannot occur during a scan because ``commit_active``
                                              holds until the scan has ended.
=========  =================================  ======================================================

Bench time
==========

The 11 runs took 96 s of Verilator wall time before the new check and
97 s after it, against the 40 s planned for the bench. They
were timed two at a time on a shared machine, so a single figure can
vary by up to 3 s. The new check adds 4 us of simulated time to the regs
run. The sign-off command's bench check passes with it (15 of 15 items)
and reports 90 s for the runs. The simulated time (us) and the wall time
(s) of each run are listed below.

============  ===========  ==========  ==========  =========
Run           Before (us)  After (us)  Before (s)  After (s)
============  ===========  ==========  ==========  =========
workload      36           36          16.5        14.0
basic         17           17          7.5         7.9
zero          16           16          7.0         8.1
gaps          30           30          12.8        12.6
regs          28           32          13.1        13.0
framer        1            1           0.6         0.6
core_reset    26           26          11.3        14.4
apb_reset     14           14          5.6         4.9
credits       16           16          6.1         6.2
unresolved    24           24          11.0        11.3
link_gap      11           11          4.7         4.2
Total         219          223         96.2        97.3
============  ===========  ==========  ==========  =========

Every run but framer and regs loads the whole DEM over APB, which takes
11.3 us of simulated time. Each of its 87 words needs an address
write, data writes where the data changes and one bridge write for each
basis, and the testbench's APB master leaves no idle cycle between
transfers. The nine loads make up 102 of the 223 us, or about 44 s of
wall time, so fewer rounds and shorter idle stretches cannot bring the
bench under 40 s. That would need a smaller class table in most runs,
which changes their expected records and the window figure, or an APB
clock above the specified 100 MHz. The runs were left as they are.

Not checked
===========

The four arguments above were not proved by a tool, because the proof
step does not finish on the whole design. Mutants 14, 28 and 98,
inserted into a copy of the RTL, pass all 11 runs, which agrees with
them but proves nothing more. The rebuilt mutant bench was
run with no mutant and with mutants 0 and 27 only, not for the whole
draw.
