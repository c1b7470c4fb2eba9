.. ---------------------------------------------------------------------------
.. spec.rst  AWASH-SWD decoder datasheet
.. ---------------------------------------------------------------------------

===========================
AWASH-SWD decoder datasheet
===========================

1 Design
========

AWASH-SWD is a sliding-window min-sum decoder for the syndromes of two
[[144,12,12]] bivariate-bicycle code modules, with the syndrome link PHY
integrated. It is built in ASAP7 for 900 MHz at the slow corner (SS,
0.63 V, 100 C). The block ``swd_top`` holds the PHY (``u_phy``, a black
box), the top-level logic and four identical decoder partitions
(``swd_part``), one for each module and basis: ``u_part_x0``,
``u_part_x1``, ``u_part_z0`` and ``u_part_z1``.

Data flows from west to east. The PHY delivers each syndrome round as
five 64-bit words. The framer assembles the round and splits it into
four streams of 72 detectors, which spine stations carry to the
partitions. Each partition keeps a window of six rounds, runs
column-layered min-sum belief propagation (BP) over it, resolves what
BP leaves unsatisfied, commits the oldest three rounds and sends a
two-beat correction record east. The merger forwards the records to the
feed-forward controller, which abuts the east edge. Software loads the
detector error model (DEM) into both partitions of a basis with one
write over APB.

The ports, registers and protocols are given in the interface
specification (AWASH-SWD ports, registers and timing). This document
gives the decoding function, the memories, the schedule, the floorplan
and the clocking.

2 Main figures
==============

The main targets and the figures that they fix are listed below.

==================================  =====================  ======================================
Item                                Target                 Design value
==================================  =====================  ======================================
Core clock                          900 MHz at SS          1.111 ns
APB clock                           100 MHz, asynchronous  10 ns
Placed cells                        about 121,000          394,600 planned, section 10
Partitions                          4                      one ``swd_part``, placed 4 times
SRAMs                               44                     11 a partition
BP lanes (``LANES``)                12 to 36               12
Window                              6 rounds               commit of the oldest 3
Window time                         3,200 cycles at most   3,074 cycles at the cap, worst DEM
Iteration cap                       fits 3,200 cycles      7
Turnaround                          24 cycles at most      section 8.3
==================================  =====================  ======================================

3 Clocks, resets and modes
==========================

The clock domains and modes are listed below.

=============  ==============  ===========  =============================================
Clock          Port            Period       Reaches
=============  ==============  ===========  =============================================
``core_clk``   ``core_clk``    1.111 ns     partitions, PHY ``clk`` pin, framer, stations, merger, bridge core half
``apb_pclk``   ``apb_pclk``    10 ns        APB registers, PHY sideband, bridge APB half
=============  ==============  ===========  =============================================

Both clocks run at 10 ns in mode ``shift`` (``scan_en`` = 1). Mode
``func`` holds ``scan_en`` at 0. Uncertainty is 30 ps for setup and
8 ps for hold, on-chip variation is 5% early and late, and the SRAMs,
which have only a typical view, are derated by 10%.

Each domain has its own reset pin, synchronized by two flip-flops in its
own domain. Every flip-flop has a synchronous reset or none, because the
kit's scan flip-flops have no asynchronous reset. Every clock gate
passes the clock while its domain's synchronized reset is asserted, so
that gated registers see the reset. The bridge's read-capture register
has no reset, so its gate stays closed during reset and the register
keeps the answer that the APB half may still be sampling. The
synchronized core reset reaches the four partitions' ``rst_n`` through
two station registers each, so all four leave reset in the same cycle.
The behaviour of each reset alone is given in the interface
specification, section 7.

4 Top level
===========

The top-level units are listed below.

=========================  =======================  ================================================
Unit                       Module                   Function
=========================  =======================  ================================================
PHY receive register       ``swd_phy_rx``           registers ``rx_data``, ``rx_valid``, ``rx_tag``
Round framer               ``swd_framer``           assembles rounds by tag, checks order, splits four ways
Spine station              ``swd_spine_station``    one register stage of a partition's links
Output merger              ``swd_merger``           buffers, round-robin arbiter, east credits
APB registers              ``swd_apb_regs``         register map, PHY configuration and status
APB bridge                 ``swd_apb_bridge``       request and acknowledge between the two domains
Reset synchronizer         ``swd_reset_sync``       two-flop reset synchronizer
Two-flop synchronizer      ``swd_sync2``            level synchronizer
Clock gate                 ``swd_clock_gate``       wrapper of the kit's integrated clock gate
=========================  =======================  ================================================

Each partition's input link (``syn_*``, ``cfg_*``, ``rst_n``) passes the
PHY receive register or the bridge register, the framer or bridge output
register and two spine stations, so every partition sees a round 4
cycles after its last word. Each output link (``cor_*``) passes two
stations, the merger register and the output register, 4 cycles to the
east pins. The status word of each partition is read through one
station.

5 Decoding model
================

5.1 Code structure
------------------

Each partition decodes one basis of one code module. A round has 72
detectors, one per check. Check ``c`` is at row ``c / 6`` and position
``c mod 6``, so the checks of a round form 12 rows of 6. A shift of the
code's group Z12 x Z6 by ``(a, b)`` moves check ``(i, j)`` to
``((i + a) mod 12, (j + b) mod 6)``. The data qubits form two blocks of
72, L (qubits 0 to 71) and R (72 to 143), laid out in the same way.

5.2 Fault columns
-----------------

The DEM for one round is a set of fault columns, grouped in at most 12
classes. Class ``k`` has ``rows_k`` rows (0 to 12), and its columns are
the shifts ``(i, j)`` with ``i < rows_k`` and ``j < 6`` of one base
fault. The base fault has up to 7 edges and up to 2 data effects. Edge
``e`` is ``(dr_e, a_e, b_e)``, and column ``(k, i, j)`` of window round
``w`` touches check ``((i + a_e) mod 12, (j + b_e) mod 6)`` of window
round ``w + dr_e``, where ``dr_e`` is 0 or 1. An edge with
``w + dr_e = 6`` lies outside the window and is dropped. Data effect
``d`` is ``(block_d, a_d, b_d)``, and the column flips data qubit
``72 block_d + 6 ((i + a_d) mod 12) + ((j + b_d) mod 6)``.
No two valid edges of a class may be equal, so that no column touches a
check twice. A dropped edge keeps a stored sign of 0, and when its
column is met again in the next window the edge is treated like any
other.

Within a round the columns are ordered by class and then by row and
position. Column ``(k, i, j)`` has index ``6 (base_k + i) + j``, where
``base_k`` is the sum of ``rows`` over the classes taken before ``k``.
The rows of all classes add up to at most 126, so a round has at most
756 columns. A class whose rows would take the total of the classes
taken before it past 126 is skipped, and ``dem_error`` is set in
status. Later classes that fit are taken.

5.3 Numbers
-----------

The number formats are listed below.

=======================  =========================  ======================
Quantity                 Format                     Range
=======================  =========================  ======================
Prior LLR ``p``          unsigned, 5 bits           0 to 31
Message magnitude        unsigned, 4 bits           0 to 15
Message ``m``            sign and magnitude         -15 to 15
Posterior ``L``          two's complement, 7 bits   -63 to 63
=======================  =========================  ======================

5.4 Check state
---------------

Every check of the six window rounds holds the state below, in a
register array inside the lane array.

=========  =====  ============================================================
Field      Bits   Meaning
=========  =====  ============================================================
``min1``   4      least magnitude sent to the check
``min2``   4      second least magnitude
``idx``    8      sender of ``min1``: ``{dr, class[3:0], edge[2:0]}``, or ``0xFF`` for none
``par``    1      detector parity: ``det`` XOR the signs of all current messages
``acc``    1      parity of the hard decisions of this iteration's senders
``det``    1      detector of the round, with the boundary applied
=========  =====  ============================================================

A new check starts with ``min1`` = ``min2`` = 15, ``idx`` = ``0xFF``,
``par`` = ``det``, ``acc`` = 0.

Each column also keeps its 7 edge signs in the edge-sign memories and
its posterior in the posterior memories (section 7).

5.5 Column update
-----------------

In each BP cycle the lanes update ``LANES`` = 12 columns: two rows of
one class of one window round. For a column with prior ``p`` and each
edge ``e`` that is valid and not dropped, with check state ``S`` of
check ``c_e`` as it was after the updates of all cycles up to two
cycles earlier (section 5.6):

#. An edge is *fresh* in the first iteration of a window if its check
   has not yet been sent to in this window: every edge of a column whose
   round is new (every round in a first window, rounds 3 to 5
   otherwise), and every edge with ``dr_e`` = 1 of a column of round 2.
   A fresh edge has old sign ``s_e`` = 0 and message ``m_e`` = 0.
#. Otherwise ``s_e`` is the column's stored edge sign, the magnitude is
   ``S.min2`` if ``S.idx`` equals ``{dr_e, k, e}`` and ``S.min1``
   otherwise, and the sign of ``m_e`` is ``S.par XOR s_e``.
#. ``L = sat63(p + sum of m_e)``, clamped to -63 to 63. The hard
   decision is ``h = (L < 0)``.
#. For each edge, ``q_e = L - m_e``, the new sign ``n_e = (q_e < 0)`` and
   the new magnitude ``u_e = min(|q_e|, 15)``.
#. The posterior memory receives ``L`` and the edge-sign memory receives
   ``n_e`` for each valid, kept edge and 0 for the others.

Idle lanes (a class with an odd number of rows leaves the second row of
its last cycle idle) change nothing.

5.6 Check update
----------------

All edges of one cycle that reach check ``c`` form the update set ``U``
(at most one for each edge number). The updates of cycle ``t`` are
applied to the state left by the updates of all earlier cycles, and
reads in cycle ``t + 2`` and later see them. For a non-empty ``U``:

#. ``par`` is inverted once for each member with ``s_e != n_e``, and
   ``acc`` once for each member with ``h`` = 1.
#. If a member's edge is not fresh and ``idx`` equals its ``{dr_e, k, e}``,
   the start values are ``(min2, 0xFF, 15)``, otherwise
   ``(min1, idx, min2)``, written ``(m1, i1, m2)``.
#. ``v`` is the least ``u_e`` in ``U``, taking the lowest edge number on
   a tie, and ``x`` is that member's ``{dr_e, k, e}``.
#. If ``v < m1`` the new state is ``(v, x, m1)``, else if ``v < m2`` it
   is ``(m1, i1, v)``, else ``(m1, i1, m2)``.

This delayed schedule with D = 2 is the one that the RTL implements. The
check-state loop is spread over two pipeline stages with no bypass, and
the reference model runs the same schedule, so the two agree bit for
bit.

5.7 Iterations and stopping
---------------------------

One iteration visits window rounds 0 to 5 in order and, within a round,
the classes in order and their rows two at a time. ``acc`` is cleared
for every check before each iteration, which starts two cycles after
the previous one has made its last update. After an iteration has made
all its updates, the window is *satisfied* when ``acc`` equals ``det``
for all 432 checks. BP stops when the window is satisfied or when the
iteration count reaches ``CTRL.iter_cap``.

While each iteration runs, four accumulators are rebuilt from zero:
the frame (144 bits, inverted by every data effect of a column of rounds
0 to 2 with ``h`` = 1), the boundary (72 bits, inverted at check ``c``
by every edge with ``dr`` = 1 from a column of round 2 with ``h`` = 1),
the crossing signs (72 bits, inverted at check ``c`` by every such edge
with ``n_e`` = 1) and the residual, ``acc XOR det``. When BP stops they
are final.

5.8 Post-processing
-------------------

If BP stops unsatisfied, the post-processor grows clusters along time
at each check position. For position ``c`` it takes the defects
``r(w, c) = acc XOR det`` of rounds 0 to 5 in order and pairs the first
with the second, the third with the fourth and the fifth with the
sixth. A pair that joins round ``w1 <= 2`` to round ``w2 >= 3`` inverts
the boundary at ``c``. A defect at round 0 to 2 left without a
partner inverts the boundary at ``c`` and counts as pushed. Pairs within
rounds 0 to 2 count as resolved and change nothing else, and defects
in rounds 3 to 5 are left to the next window. ``pairs`` counts the pairs
that have their first defect in rounds 0 to 2.

5.9 Commit and window load
--------------------------

The commit writes the record of the interface specification, section
6.2, to the commit ring, scans the posteriors of the committed columns
for ``min_llr`` and ``low_count`` (magnitude below ``CTRL.threshold``)
and passes the boundary to the window buffer.

The window buffer takes a round when it has a free slot. A round that
finds no free slot is dropped and counted, and a round whose
``syn_round`` is not one more (modulo 16) than that of the last round
taken shows a gap. In both cases the rounds held are discarded and the
next window is a first window, which starts from the rounds after the
gap. A window in progress finishes and commits as usual. A round that
shows a gap is taken even when six rounds are held, and is not counted
as dropped. A round that
shows a gap in the cycle in which a window load takes slots 0 to 2 is
dropped and counted as well, because the restarted buffer would write
slot 0 while the load reads it. The next first window then starts from
the rounds after it.

A window starts when no window is in progress and the window buffer
holds 6 rounds (first window) or 3 rounds. At the start of a window
other than the first, the check states of old rounds 3 to 5 move to
rounds 0 to 2. The committed columns of old round 2 leave the checks of
new round 0, so at each of its checks ``det`` is inverted where the
boundary is 1, ``par`` is inverted where the boundary XOR the crossing
signs is 1, and a check whose ``idx`` names a sender with ``dr`` = 1
(not ``0xFF``) restarts its minima
as ``(min2, 0xFF, 15)``. The new rounds' checks take their detectors and
start as in section 5.4, and their columns are fresh. The edge-sign and
posterior slots form a ring of six rounds, so the move is a change of
base. The first window starts with every check new and a zero boundary.

6 Partition units
=================

The partition's units are listed below.

==========================  ===================  ===============================================
Unit                        Module               Function
==========================  ===================  ===============================================
BP lane array               ``swd_bp_array``     12 lanes, check-state array, read and update networks
Post-processor              ``swd_postproc``     time clusters of the residual, boundary flips
Commit unit                 ``swd_commit``       commit record, posterior scan, ring, output port
Window buffer               ``swd_window``       six round slots, boundary register
Control                     ``swd_part_ctrl``    window sequencing, iteration count, DEM access, status
==========================  ===================  ===============================================

7 Memories
==========

7.1 Partition memories
----------------------

Every partition holds the 11 memories below. All are ASAP7 fake macros
with a typical timing view and a 218 ps read, so every figure that
depends on them is an estimate.

=================  =====  ======================  =========================================
Use                Count  Macro                   Content
=================  =====  ======================  =========================================
Prior memory       1      ``fakeram_256x64``      per-cycle prior words
Class memory       1      ``fakeram_256x64``      class descriptors
Posterior          4      ``fakeregfile_128x64``  nine 7-bit posteriors a word
Edge signs         4      ``fakeregfile_128x64``  nine 7-bit edge-sign groups a word
Commit ring        1      ``fakeram7_64x256``     the last 64 commit records
=================  =====  ======================  =========================================

7.2 Class memory
----------------

Class ``k`` takes words ``2k`` and ``2k + 1``. Values of ``a`` from 12 to
15 are read as ``a - 12``, values of ``b`` of 6 and 7 as ``b - 6``, and
``rows`` above 12 as 12. The fields of the two words are listed below.

=========  ===============  ======================================================
Word       Bits             Field
=========  ===============  ======================================================
``2k``     ``9e+8``         edge ``e`` valid (``e`` = 0 to 6)
``2k``     ``9e+7``         ``dr_e``
``2k``     ``9e+6:9e+3``    ``a_e``
``2k``     ``9e+2:9e``      ``b_e``
``2k+1``   ``3:0``          ``rows_k``
``2k+1``   ``9d+12``        data effect ``d`` valid (``d`` = 0, 1)
``2k+1``   ``9d+11``        ``block_d``
``2k+1``   ``9d+10:9d+7``   ``a_d``
``2k+1``   ``9d+6:9d+4``    ``b_d``
=========  ===============  ======================================================

The control unit reads the descriptor of the next class ahead of each
class change, so the class memory gives at most one read a cycle.

7.3 Prior memory
----------------

BP cycle ``n`` of a round (0 to 68, counted over the classes in order)
reads word ``n``. Lane ``l`` (0 to 11) takes bits ``5l+4`` to ``5l`` as
its prior and handles column ``(k, i0 + l / 6, l mod 6)``, where ``i0``
is the first row of the cycle. Every round uses the same words.

7.4 Posterior and edge-sign memories
------------------------------------

Column ``x`` of window slot ``r`` is held in word ``84 r + x / 9`` of
the ring, in field ``x mod 9`` of that word. Word ``W`` is word ``W / 4``
of bank ``W mod 4``. Field ``f`` occupies bits ``7f+6`` to ``7f``. A
posterior field holds ``L``, and an edge-sign field holds ``n_e`` in bit
``e``. Window round ``w`` lives in slot ``(base + w) mod 6``, where
``base`` advances by 3 at each window load. 6 x 84 = 504 words fit the
512 of the four banks.

A cycle's 12 columns start at a multiple of 6, so their first field is
0, 3 or 6 and they lie in at most 2 consecutive words (6 + 12 = 18
fields), which are in 2 different banks. Writes use the
macro's bit mask, so a word shared by two cycles is never read back for
a merge. Each bank therefore needs at most one read and one write a
cycle.

7.5 Port use
------------

Every SRAM read and write is a pipeline stage of its own. In each BP
cycle the prior memory gives one read, the class memory at most one,
the edge-sign banks up to 2 reads and 2 writes in different banks, and
the posterior banks up to 2 writes. The commit's posterior scan uses
the posterior read ports, which BP leaves free. Every bank therefore
needs at most one read and one write a cycle, within its 128 words.

8 Schedule
==========

8.1 Iteration
-------------

A round takes one BP cycle for every two rows of each class, rounded up
for each class. The full DEM (10 classes of 12 rows and one of 6) takes
63 cycles a round, and the slowest legal DEM (12 classes with odd row
counts, 126 rows) takes 69. An iteration is six rounds and 2 idle
cycles, 380 cycles with the full DEM and 416 at worst.

8.2 Window
----------

The window cycle at the iteration cap, with the slowest legal DEM, is
budgeted below.

=============================================  =======
Step                                           Cycles
=============================================  =======
Window load                                    8
BP, 7 iterations of 416 cycles                 2,912
Pipeline drain after the last column           16
Post-processing (only when unsatisfied)        8
Commit (posterior scan, ring write)            130
Total, against 3,200                           3,074
=============================================  =======

The post-processor treats the 72 check positions in parallel and takes
two cycles, well inside its line. The posterior scan reads two banks a
cycle, 126 cycles with the full DEM, and reads the committed slots in
order, so it finishes each slot long before the next window writes it.
Three rounds arrive every 3,240 cycles, so the decoder keeps pace. The
iteration cap resets to 7, the largest count that fits, and 8 iterations
would take 3,490 cycles.

8.3 Turnaround
--------------

When the next window's rounds are already present and nothing is left
to post-process, the next window's first edge-sign read follows the
last posterior write within 24 cycles: drain, window load and the first
read stage.

9 Floorplan
===========

The die is a rectangle of about 1.2 : 1, with a spine running west to
east at mid-height. ``u_part_x0`` (north-west) and ``u_part_z0``
(north-east) lie north of the spine, with a 12 um channel between them,
and ``u_part_x1`` and ``u_part_z1`` are their mirror images south of it.
The PHY sits 8 um from the west edge, centered on the spine, with its
pins facing east and an 8 um halo. The core clock enters at the mouth of
the channel between the north partitions. The partitions route on M1 to
M6, with supply pins on M6, and the top routes on M1 to M7 with its
power mesh on M8 and M9.

The outline follows from a partition utilization of 52%. Synthesis of
the partition gave 10,830 um2 of cells beside 5,208 um2 of macros
(2 x 702.2 + 8 x 280.9 + 1,556.1 um2) when the outline was set. The
synthesis area report of the clean sign-off runs gives 15,993 um2 with
the macros, or 10,785 um2 of cells. The scan swap adds 0.073 um2 to
each of about 12,400 flip-flops, so 16,940 um2 of cells and macros at
52% need a core of 32,580 um2. The partition's aspect is free, so it is
chosen to give the die 1.2 : 1 once the PHY column, the channel and the
spine are added. The core is the die at both levels, and every size is
a whole number of sites (0.054 um) and rows (0.270 um), as the table
below shows.

=====================  ==========================================  =================  =================
Dimension              Parts                                       Sites x rows       Size (um)
=====================  ==========================================  =================  =================
Partition              core at 52.0% utilization                   3,364 x 664        181.656 x 179.280
PHY column             8 gap, 60 PHY, 8 halo, 8 strip              1,556              84.024
Channel                between the west and east partitions        222                11.988
Spine                  between the south and north partitions      89 rows            24.030
Die width              PHY column, 2 partitions, channel           8,506              459.324
Die height             2 partitions, spine                         1,417 rows         382.590
=====================  ==========================================  =================  =================

The die is therefore 175,733 um2 at 1.20 : 1, and the partition
32,567 um2. The limits are 176,000 and 32,600 um2.

The macro placer puts every block origin on a 0.048 um grid. In the
layout of the clean sign-off runs the west partitions start at 84.096 um, 0.072 um east of the PHY
column, and the east partitions at 277.632 um, 0.036 um short of the
east edge. The channel is 11.880 um wide in the layout, within the
12 um limit.

The partition's macros still fit this outline with room to spare. Each
regfile column stacks four 8.36 x 33.6 um regfiles, 134.4 um of the
179.28 um height, centered with 22.4 um above and below. The DEM pair
(2 x 16.72 by 42.0 um) stands back to back at the center of the north
edge, and the ring (33.25 x 46.8 um) on the south edge east of center.
The 14 um strip in front of each macro's pin edge is clear of macros and
logic. The south edge carries the six pin groups at the same shares of
its width as before, now 181.7 um long, and the spine is unchanged at
24 um, so the chains, the corrections and the configuration wires cross
it as before. The floorplan check measures the die area at both levels,
the top's aspect (accepted from 1.18 to 1.22 : 1) and every rule above
on the placed design.

10 Size
=======

The block is planned at 394,600 placed cells, four partitions of 94,400
and 17,000 of the top's own. The block was first estimated at about
121,000 cells, with 27,000 a partition and 13,000 at the top. Those
figures are estimates made before the design, and the plan below
corrects them. It is derived unit by unit from the final layouts of the
run record "Sign-off of both levels from an empty build folder, second
run", which hold 94,418 and 16,809 placed cells. Synthesis gave 78,049
partition cells and 11,861 top cells in that run. ``LANES`` is 12, the
end of the accepted range nearest the estimate, and no logic is added or
removed to reach a size.

The difference lies in the partition. The first plan held the check
state in the four 128 x 64 check-state memories. The design uses them
for the edge signs (section 7.1) and holds the check state in registers
(section 5.4). The check-state array and the read and update networks
that serve it take 56,300 cells, twice the estimate for a whole
partition, and the layout adds 16,100 buffers and clock tree cells. The
logic of the top synthesizes to 11,900 cells, close to its estimate,
and its layout buffers make up the rest.

10.1 Counting
-------------

The placed cells of a level are the standard cells of its final layout,
which is the partition after routing and the top after its ECO. Every
instance of a kit cell (a master ending in ``_ASAP7_75t_L``, ``_R`` or
``_SL``) counts, except tap, filler and decap cells (masters beginning
with ``TAPCELL``, ``FILLER`` or ``DECAP``). Macros, the partitions and
the PHY are not cells. This is the figure that the flow's stage report
prints as ``cells``.

Synthesis flattens each level. Registers, clock gates and macros keep
their hierarchical names (such as ``u_engine.u_array.s3_total``), but
the gates between them do not. Gates that timing repair restructures
are counted as logic, like the gates of synthesis. The rules below are
applied in order, and the first that fits a gate decides its unit.

* A gate whose inputs are only lane registers counts with the lanes.
* A gate that feeds lane registers counts with the read network when
  its inputs come only from the check state and the read selects.
* A gate that reads the check state and feeds the control or the
  window forms the residual and the stopping test, and counts with the
  accumulators.
* A gate that feeds only SRAM pins counts as an SRAM port, because the
  SRAM wrappers hold nothing but the macros.
* The check-state array counts its registers and clock gates only, and
  the gates that feed them count with the update network.
* Any other gate counts with the unit whose registers it feeds. A gate
  that feeds registers of several units counts with the first of them
  in the tables below, and a gate that feeds only ports, macro pins or
  scan inputs counts with the unit whose registers drive it.

A clock gate that synthesis infers counts with the registers that it
clocks. Cells that the layout adds are counted by kind, from the names
that repair and the clock tree give them. Buffers of the ports count as
port buffers, those of the scan ports included. A repair buffer driven
only from ``scan_en`` and a hold buffer that feeds only scan inputs and
scan outputs count as scan.

``scripts/size_split.py`` applies these rules to the final netlist and
layout of a level, and ``make size-split`` prints the tables of both
levels. The measured counts below are its output for the layouts named
above, and each plan is the count rounded to the nearest 100.

10.2 Partition
--------------

The planned cells of the partition are listed below by unit, beside
the measured counts.

==========================  ============================================================  ========  ========
Unit                        Content                                                       Plan      Measured
==========================  ============================================================  ========  ========
Check-state array           432 checks of 19 bits in six window rounds, 78 clock gates    8,300     8,286
Read network                round, row and rotation selects of 84 lane edges              17,500    17,533
Update network              update scatter, least members, 144 merge units, next state    30,400    30,446
Lanes                       12 sums, 84 extrinsic values, saturation, stage registers     8,900     8,893
Accumulators and residual   frame, boundary, crossing signs, residual, stopping test      5,700     5,661
Window buffer               six round slots, boundary register                            800       758
Post-processor              time clusters of 72 positions                                 900       931
Commit unit                 record, posterior scan, output port                           2,300     2,319
Control                     sequencing, DEM access, ports, status, issue pipeline         2,200     2,222
SRAM ports                  addresses, data and masks of the 11 macros                    1,200     1,243
Scan                        ``scan_en`` tree, hold buffers of shift paths                 2,700     2,737
Timing repair               buffers                                                       10,700    10,653
Hold repair                 hold buffers of functional paths                              1,200     1,213
Clock tree                  core clock buffers                                            1,200     1,165
Port buffers                input and output buffers                                      400       358
==========================  ============================================================  ========  ========

The check-state array holds 8,208 flip-flops, six rounds of 72 checks
of 19 bits, and one clock gate for each row of six checks and for the
``acc`` bits of each round. It is built from registers because a BP
cycle reads and updates up to 14 check rows of two rounds (7 edges,
each reaching two rows), and because the stopping test and the
post-processor read ``acc`` and ``det`` of all 432 checks at once. A
cache of two rounds was rejected, since it stalls at four of five round
changes.

The read network is twice the size of the array, because each of the
84 lane edges (12 lanes of 7 edges) can read any row of either round
with any rotation. It first selects the round that each bank holds for
every check (2 banks, 72 checks, 13 bits). For each edge it then selects
one of 12 rows at each of the 12 positions of the two rows that the
edge reaches, compares the stored sender with the edge to choose
``min1`` or ``min2``, and rotates the magnitudes and parities by
``b_e`` onto the 12 lanes. The row selects and rotations are repeated
for each of the 7 edges.

The update network is the largest unit. For each edge it swaps and
rotates the extrinsic magnitudes, sign changes and hard decisions of
the lanes onto the check positions, and it finds the least member of
each update set with 21 comparisons at each of the 12 positions. It
selects the state of the round being updated in each bank (2 banks, 72
checks, 19 bits) and passes it to 144 merge units (section 5.6), one
for each check of each bank, which remove a member's own minimum,
insert the least update and toggle the parities.

The lanes are the 12 sums of a prior and 7 signed messages, the 84
extrinsic values with their clamps and new signs, the posterior
saturation and the 957 stage registers around them.

The last five units, which the layout adds, hold 16,126 cells, 17% of
the placed partition. The logic units hold 243 cells more than
synthesis gave (78,049), because the gates that timing repair
restructures count with the logic that they feed. Timing repair
adds the most, and 8,951 of its 10,653 buffers feed the check-state
array (4,791) or the lane registers (4,160), behind the update and
read networks, whose selects and state bits fan out to many edges and
positions. The scan swap only changes each flip-flop to a scan
flip-flop, so scan adds the ``scan_en`` tree (513 buffers) and the hold
buffers of the shift paths (2,224).

10.3 Top level
--------------

The planned cells of the top level are listed below in the same way.
The partitions and the PHY are not counted here.

==========================  ============================================================  ========  ========
Unit                        Content                                                       Plan      Measured
==========================  ============================================================  ========  ========
PHY receive, synchronizers  PHY word register, reset and link-enable synchronizers        100       85
Round framer                round assembly by tag, four streams                           1,000     1,042
Spine stations              20 stations of the partition links                            4,700     4,691
Output merger               four queues, arbiter, east register, credits                  5,100     5,059
APB registers               register map, DEM words, PHY configuration, status            600       558
APB bridge                  requests and answers between the two clock domains            400       371
Scan                        ``scan_en`` tree, hold buffers of shift paths                 700       658
Timing repair               buffers                                                       1,600     1,575
Hold repair                 hold buffers of functional paths                              2,100     2,097
Clock tree                  core and APB clock buffers                                    400       394
Port buffers                input and output buffers                                      300       279
==========================  ============================================================  ========  ========

The spine stations and the merger make up most of the top's logic. The
20 stations hold 2,528 flip-flops, two stages of the input link (153
bits) and the output link (130 bits) of each partition and one stage of
its status word (66 bits). The flip-flops of the kit have only an
inverted output, so most station bits also take an inverter. The merger
holds 2,251 flip-flops, most of them in its four queues, which keep
three entries and a head of 129 bits for each partition. Layout adds
5,003 cells, 30% of the placed top, and most of its hold buffers
(1,676) sit in front of station registers.

10.4 Block
----------

The block totals are listed below. The block is four partitions and the
top's own cells. The measured counts are those of the final layouts in
the run record "Sign-off of both levels from an empty build folder,
second run".

=================  ========  ========  =========  ========
Level              Estimate  Plan      Tolerance  Measured
=================  ========  ========  =========  ========
Partition          27,000    94,400    10%        94,418
Top's own logic    13,000    17,000    10%        16,809
Block              121,000   394,600   10%        394,481
=================  ========  ========  =========  ========

The size check counts the placed cells of both final layouts as in
section 10.1 and holds each level, and the block, to its plan within
the tolerance. The tolerance is 10% because timing and hold repair
alone have moved the partition between 94,002 and 96,345 cells and the
top after its ECO between 15,611 and 16,915 over the recorded runs,
while losing the read or the update network would move the partition
by 19% or 32%.
