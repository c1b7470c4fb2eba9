.. ---------------------------------------------------------------------------
.. window_gap_1.rst  Window buffer drop rules in a unit bench
.. ---------------------------------------------------------------------------

========================================
Window buffer drop rules in a unit bench
========================================

A round that shows a gap in the cycle in which a window load takes
slots 0 to 2 is dropped and counted in ``dropped`` (datasheet, section
5.9), because restarting the buffer would write slot 0 while the load
reads it. No run had checked that rule. The reference model does not
time loads against arrivals, and the sign-off bench may not reach inside
the design to place a round in a load cycle, so the rule had been seen
only in a probe that was not kept.

``tests/window/swd_window_tb.sv`` now runs the window buffer alone and
drives the load strobes itself. It was written from the window-load
rules of the datasheet and the buffer's port list, without the body of
the RTL. ``make window-gap`` runs it in the four-state simulator, and it
runs in CI and with the own checks. The RTL is unchanged.

Cases
=====

Each case starts from reset with the partition enabled, and every round
carries its own detector pattern, so a round in a wrong slot shows in
``load_det``. The cases are listed below.

==================  ===========================================================================
Case                What is checked
==================  ===========================================================================
normal              a first window, then following windows from slots 0 to 2 and 3 to 5,
                    round numbers, boundary write and a zero boundary after a first load
gap_idle            a gap outside a load restarts the buffer with the new round, no drop
full                a seventh round with six held is dropped and counted
full_load           a round in sequence in the cycle of a first load finds no free slot
gap_first_load      a gap in the cycle of a first load is dropped and counted, and the load
                    keeps its six rounds
gap_low_load        the same for a following load from slots 0 to 2
gap_high_load       a gap in the cycle of a load from slots 3 to 5 restarts the buffer, no drop
disable             clearing ``enabled`` discards every held round, no drop
saturation          260 drops leave ``dropped`` at 255
==================  ===========================================================================

Results
=======

On the RTL of commit ``6514dfb`` every case passed (25 us simulated,
under a second)::

    CASE gap_first_load ok
    CASE gap_low_load ok
    CASE gap_high_load ok
    WINDOW PASS

``make window-gap-bad`` runs the bench on a copy of the buffer whose
restart ignores the load, so the gap round is written to slot 0 in the
load cycle. Both drop cases fail, on the count and on the detectors that
the load sees, and the other seven cases still pass::

    WINDOW FAIL gap_first_load: dropped expected 1 seen 0
    WINDOW FAIL gap_first_load: load_det expected ...d1774615d7b1a1f2e1 seen ...da22c952c5620043c714
    WINDOW FAIL gap_low_load: dropped expected 1 seen 0
    WINDOW FAIL 24 mismatches

The table compares the rule's coverage before and after.

==============================  ==================  =========================
Rule                            Before              After
==============================  ==================  =========================
gap during a load, slots 0-2    not run             2 cases, pass
gap during a load, slots 3-5    not run             1 case, pass
no free slot in a load cycle    not run             1 case, pass
==============================  ==================  =========================

Not checked
===========

The bench checks the buffer at its own ports. It does not show that the
partition's controller raises the load strobes as the bench does, and
no top-level run places a gap in a load cycle. Outputs are checked only
in the cycles named in each case, and ``load_det[215:0]`` is not checked
for following windows, whose engine does not use it. The bench was also
built and run once outside the make targets in Verilator, where it
passed. The sign-off command
does not run it, so it adds nothing to the coverage or mutant figures.
