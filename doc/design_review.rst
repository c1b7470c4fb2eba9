.. ---------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ---------------------------------------------------------------------------

==========================
AWASH-SWD plan review log
==========================

1 Plan review
=============

The plan was reviewed against the requirements before design work, in
three parts (ordinary operation, limits and mode changes, budgets). Each
fault below came with a worked failing case. The fix was written into
the specification, and the last column names the test or run that
covers it. Figures in the failing cases are estimates from the kit's
Liberty and LEF, not results of runs.

=====  ===================================================================  ========  ===========================================================  ============================================================
Item   Failing case                                                         Severity  Fix                                                          Covered by
=====  ===================================================================  ========  ===========================================================  ============================================================
R1     Consecutive shifts of one class hit one check in one cycle, so a     high      check updates visible 2 cycles later (D = 2), merged in      bench records against the model, bit for bit; partition
       bypassed single-cycle update stalls or needs 1.4 ns                            the update stage; the model runs the same schedule           layout at SS (run records)
R2     24 priors of 7 bits need 168 bits a cycle from two 64-bit macros     high      12 lanes of 5-bit unsigned priors from one macro; rows and   assertion of one access a cycle per DEM macro; bench
                                                                                      data effects of every class held in registers                ``FIGURE window_cycles`` with the full DEM
R3     A two-round check cache stalls at 4 of 5 round changes               high      minima, index and sign of all six rounds in registers        bench ``FIGURE window_cycles`` at the cap with
                                                                                                                                                   post-processing in every window (workload)
R4     ``LANES`` above 28 needs two accesses of one bank in a cycle         medium    ``LANES`` is 12, asserted at elaboration; a cycle's columns  elaboration assertion; per-bank port assertion in the
                                                                                      lie in at most 2 words of 2 banks                            lane array
R5     Window load, post-processing and commit between the last posterior   medium    frame and boundary accumulated in every iteration; the       bench ``basic`` run (rounds ahead of pace) reads
       and the next first read miss 24 cycles                                         load is a change of base; the scan overlaps the next window  ``max_turnaround`` <= 24
R6     A core reset alone restores 8 credits while the neighbor holds 8     high      neighbor reset with ``core_rst_n`` (integration notes,       bench ``core_reset`` and ``credits`` runs
                                                                                      section 3.3); beat number in ``east_tag``; credits
                                                                                      above 8 dropped
R7     A clock gate with its enable low during reset leaves registers       high      every gate passes the clock while its domain's reset is      sign-off gate-level simulation from random starts; bench
       at random values                                                               asserted                                                     ``core_reset`` run
R8     Shift-mode hold is not repaired when the flow holds ``scan_en``      high      flow SDC leaves ``scan_en`` free; per-mode SDCs for          sign-off timing, mode ``shift`` at the fast corner
                                                                                      sign-off
R9     A 5 ns core reset is missed by the APB half, so accesses repeat      medium    both halves reset by both resets; core half holds a flag     bench ``core_reset`` and ``apb_reset`` runs
                                                                                      until the APB half has seen the reset
R10    Scan shift and an APB reset move the PHY configuration               medium    ``cfg`` held at 0 while ``scan_en`` is 1; writes only with   scan shift simulation; bench ``regs`` and ``apb_reset`` runs
                                                                                      the link disabled; APB reset disables the link
R11    The single-cycle update needs 876 ps of logic against 933 ps         high      as R1                                                        partition layout at SS
R12    Round changes of a two-round cache cost 432 cycles a window          high      as R3                                                        as R3
R13    About 1,560 SRAM inputs need 50 ps of hold at every corner           medium    hold repair budgeted; SRAM clocks taken early; delay cells   partition run through hold repair, cells counted by master
                                                                                      allowed
R14    Four regfiles and the ring on one side need 181 um of a 138 um       medium    each group of four regfiles a full-height column facing the  floorplan check in CI; global route of the floorplan
       partition                                                                      array, ring in the spine-side strip, 14 um clear at pins
R15    50 mW over the PHY on a 40 um bump grid drops 2.6 to 4% of 0.70 V    medium    20 um bumps over the PHY and halo, closer M8 straps there,   sign-off IR with bump sources; the project's PHY pin
       (18 to 28 mV) at its pins                                                      bump map stated in the integration notes                     IR script
=====  ===================================================================  ========  ===========================================================  ============================================================

2 Review of the revised specification
=====================================

The specification changed the plan (12 lanes, class descriptors read
per class, time-only post-processing, detailed bridge, framer and
merger rules), so it was reviewed again in the same way, against the
requirements and the specification alone. The findings are listed
below.

=====  ===================================================================  ========  ==========================================================  ============================================================
Item   Failing case                                                         Severity  Fix                                                         Covered by
=====  ===================================================================  ========  ==========================================================  ============================================================
N1     A round-2 column committed with a crossing edge stays in the sign    high      crossing-sign accumulator; at the move ``par`` takes the    model case with a fault across the window edge; bench
       parity of new round 0, so its checks send wrong signs all window               boundary and crossing signs, and minima sent by committed   records against the model
                                                                                      columns restart
N2     432 checks of 19 bits with 84 read ports exceed the 27,000-cell      high      none in the architecture: ``LANES`` is at its minimum of    ``make check-size`` against the plan derived by unit (as
       partition                                                                      12; the size plan is derived again by unit (as C3)          C3)
N3     12 classes with odd row counts take 69 cycles a round, 3,224 a       high      post-processing takes 2 cycles, and the window is           bench ``FIGURE window_cycles``; budget in the
       window with 640 post-processing cycles                                         budgeted at 3,074 cycles at a cap of 7 with the slowest     specification (section 8.2)
                                                                                      legal DEM
N4     A 64-cycle commit before the next load breaks the 24-cycle           high      the commit latches its inputs when BP stops and releases    bench ``basic`` run (``max_turnaround``)
       turnaround                                                                     the window; the scan runs beside the next window
N5     Two-word descriptors cannot be read once a cycle for short classes   high      rows and data effects held in registers, one edge word      bench records against the model; DEM access assertion
                                                                                      read per class change
N6     A 3-cycle core reset falls between APB edges, so the access is       high      sticky reset flag until the APB half acknowledges; an       bench ``core_reset`` run (3, 5 and 20 cycle pulses)
       served again or hangs                                                          access already carried out keeps its effect
N7     A DEM write after ``enable`` falls meets the running window's reads  medium    DEM writes only while disabled and not busy                 bench ``regs`` run
N8     The merged minima lose the sender of ``min1`` and echo a stale       medium    kept as the specified rule; the model and the RTL agree     none beyond agreement; listed as a decoding weakness
       value back                                                                     on it, and its effect shows in the convergence figures
N9     New round-3 checks send full-strength messages to round-2 columns    medium    freshness decided for each edge                             model case; bench records against the model
       in the first iteration
N10    A lost round is invisible to the partitions and the east link        medium    round counter advances over lost rounds; a gap restarts     bench ``framer`` run; model case ``gaps``
                                                                                      the window from the rounds after it
N11    Waiting for both beats costs a cycle of the 4-cycle latency          low       the partition sends only with 2 credits and both beats      bench ``credits`` run
                                                                                      back to back; the merger starts on beat 0
N12    A tight die leaves a 17 um spine with 98% track use at the channel   low       die and spine sized from the crossing count in the          top global route (run records)
                                                                                      floorplan settings
=====  ===================================================================  ========  ==========================================================  ============================================================

3 Second review of the plan
===========================

A further reading of the plan and the requirements gave six cases. Each
row below states whether the case held for the design, what was changed
and which test shows it.

=====  ===================================================================  ========  ==========================================================  ============================================================
Item   Failing case                                                         Severity  Fix                                                         Covered by
=====  ===================================================================  ========  ==========================================================  ============================================================
C1     A column retired at the window move leaves its edge sign and its     high      fixed as N1: ``par`` takes the boundary XOR the crossing    model ``test_crossing_fault`` (a moved check equals one
       minimum in the kept checks, so they send inverted messages                     signs, and a minimum whose sender retired restarts; a       that never had the retired edge) and ``test_move_rule``;
                                                                                      retired sender's ``min2`` remains, as in C2                 bench records against the model
C2     Two minima with one index keep a stale ``min2`` once its sender's    medium    none: still open and listed, as N8                          model ``test_stale_minimum``, a listed miss that fails on
       message grows, so messages stay too weak                                                                                                   the design as it stands
C3     The check-state array and its read network alone exceed the          high      the size plan is derived again by unit from a split of      ``make size-split`` and ``make check-size`` on the final
       partition's cell budget at 12 lanes                                            the final layouts (datasheet, section 10), and placed       layouts of each clean sign-off run from the fourth on
                                                                                      cells are held to it within 10%
C4     After a link disable between rounds, or 16 lost rounds, the next     high      fixed: the round number skips by the rounds missed, at      bench ``link_gap``; model ``test_framer_gaps``
       round number reads as consecutive and a window joins unrelated                 least one after a link disable and at most 14
       rounds
C5     Post-processing that cannot resolve a cluster has no end, so the     high      already handled: post-processing takes 2 cycles, and a      bench ``unresolved``
       partition stops committing                                                     defect left without a partner counts as pushed
C6     A ``PHY_CFG`` write that disables the link is refused while it is    medium    already handled: a write that only clears bit 0 is          bench ``regs``
       enabled, so only an APB reset can stop the link                                accepted while the link is enabled
=====  ===================================================================  ========  ==========================================================  ============================================================

For C2, rebuilding the minima from empty in every iteration was built and
run: a second set of minima and index for each check (about 6,900
flip-flops a partition), read by the messages only once an iteration has
ended, while the signs stay updated in place. It removed the stale value,
but the model's single-fault test then miscorrected a data fault of round
1 that the current rule corrects, so the current rule was kept and C2
stays open. The trial's RTL was not kept, and no run record was written
for it.

Two weaknesses remain beside C2. Two whole rounds lost in a
row are not seen by the framer, because the word tag carries one parity
bit, so such a loss joins rounds in a window. The minima that a retired
column sent as ``min2`` stay in the kept checks after the move (C1).

A round that shows a gap in the cycle of a load from slots 0 to 2 is
dropped, as the specification now states. The reference model does not
time loads against arrivals, so the top-level bench does not check that
drop. The window buffer's own bench (``make window-gap``) checks it at
the buffer's ports, for a first and a following window.
