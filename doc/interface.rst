.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and protocols of swd_top
.. ---------------------------------------------------------------------------

=====================================
AWASH-SWD ports, registers and timing
=====================================

1 Overview
==========

``swd_top`` receives syndrome rounds from the integrated link PHY on the
west edge, decodes them in four partitions and sends corrections to the
feed-forward controller on the east edge. Software loads the detector
error model (DEM) and reads status over APB on the north edge. This
document gives everything that can be seen at these ports and is the
reference for the testbench.

All core-domain ports are sampled and driven on the rising edge of
``core_clk``. All APB ports are sampled and driven on the rising edge of
``apb_pclk``. The two clocks are asynchronous to each other.

2 Ports
=======

2.1 Top-level ports
-------------------

The ports of ``swd_top`` are listed below. Directions are seen from the
block.

============================  =====  ======  =========  ==========================================
Port                          Dir    Width   Clock      Function
============================  =====  ======  =========  ==========================================
``core_clk``                  in     1       --         core clock, 900 MHz
``core_rst_n``                in     1       async      core reset, active low
``apb_pclk``                  in     1       --         APB clock, 100 MHz
``apb_presetn``               in     1       async      APB reset, active low
``apb_psel``                  in     1       apb_pclk   APB select
``apb_penable``               in     1       apb_pclk   APB enable
``apb_pwrite``                in     1       apb_pclk   APB write
``apb_paddr``                 in     16      apb_pclk   APB byte address
``apb_pwdata``                in     32      apb_pclk   APB write data
``apb_prdata``                out    32      apb_pclk   APB read data
``apb_pready``                out    1       apb_pclk   APB ready
``apb_pslverr``               out    1       apb_pclk   APB error
``east_valid``                out    1       core_clk   correction beat valid
``east_data``                 out    128     core_clk   correction beat
``east_tag``                  out    4       core_clk   source partition and beat number
``east_credit``               in     1       core_clk   one receive buffer entry freed
``scan_en``                   in     1       --         scan shift enable
``scan_in``                   in     36      --         scan chain inputs
``scan_out``                  out    36      --         scan chain outputs
============================  =====  ======  =========  ==========================================

The PHY's line side lands on its own bumps and is not a port of the
block.

2.2 Scan chains
---------------

Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 31 are the partitions' chains (``u_part_x0`` 0 to 7, ``u_part_x1``
8 to 15, ``u_part_z0`` 16 to 23, ``u_part_z1`` 24 to 31), chains 32 to
34 hold the top's ``core_clk`` registers and chain 35 the top's
``apb_pclk`` registers. The chains exist in the netlist only. In the RTL
``scan_out`` is driven low. Scan flip-flops have only an inverted output,
so a chain may invert the shifted data.

While ``scan_en`` is 1, the functional outputs (``east_*`` and the
status registers among them) show chain contents, and only the PHY's
``cfg`` pins are held. After a shift, ``core_rst_n`` and ``apb_presetn``
must both be applied before the block is used again.

2.3 Partition ports
-------------------

Every partition ``swd_part`` has the ports below. The top drives them
through spine stations so that all four partitions see the same
latency.

=====================  =====  =====  =================================================
Port                   Dir    Width  Function
=====================  =====  =====  =================================================
``core_clk``           in     1      core clock
``rst_n``              in     1      synchronous reset, active low
``syn_valid``          in     1      one round of detectors is on ``syn_data``
``syn_data``           in     72     detectors of one round (bit ``c`` is check ``c``)
``syn_round``          in     4      round number modulo 16
``cfg_valid``          in     1      configuration write request
``cfg_addr``           in     10     configuration word address
``cfg_wdata``          in     64     configuration write data
``cfg_ready``          out    1      configuration write accepted
``sts_data``           out    64     status word (section 6.3)
``cor_valid``          out    1      correction beat valid
``cor_data``           out    128    correction beat
``cor_last``           out    1      second beat of a correction
``cor_credit``         in     1      one beat of merger buffer freed
``scan_en``            in     1      scan shift enable
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs
=====================  =====  =====  =================================================

A configuration write is accepted in a cycle in which ``rst_n``,
``cfg_valid`` and ``cfg_ready`` are all 1. ``cfg_ready`` is a register
output, 0 from the cycle after ``rst_n`` falls until the second cycle
after it rises. ``syn_valid`` is ignored while ``rst_n`` is 0 and in the
first cycle after it rises.

3 Syndrome link
===============

3.1 PHY pins
------------

The PHY (``u_phy``, module ``link_phy``) drives ``rx_data[63:0]``,
``rx_valid`` and ``rx_tag[3:0]`` from its own register, clocked by its
``clk`` pin, which the block drives from ``core_clk``. ``cfg[15:0]``
are configuration inputs of the PHY, driven from ``PHY_CFG`` on
``apb_pclk`` (section 5.3), and ``status[7:0]`` are asynchronous status
outputs.

3.2 Round format
----------------

A syndrome round holds 288 detector bits, 72 for each partition, and is
sent as five words. Word ``m`` (``rx_tag[2:0]`` = ``m``) carries bits
``64m+63`` down to ``64m`` of the round. Word 4 carries bits 287 to 256
in ``rx_data[31:0]``, and its upper half is ignored. ``rx_tag[3]`` is
the round parity and is the same in all five words of a round and
inverted from one round to the next. The first round after the link is
enabled may have either parity.

The round bits are split as follows.

=============  =============  ============
Round bits     Partition      Basis
=============  =============  ============
71 to 0        ``u_part_x0``  X, module 0
143 to 72      ``u_part_x1``  X, module 1
215 to 144     ``u_part_z0``  Z, module 0
287 to 216     ``u_part_z1``  Z, module 1
=============  =============  ============

3.3 Framer rules
----------------

The framer accepts words only while the link is enabled (``PHY_CFG``
bit 0 is 1, seen through a synchronizer). It expects word indices 0 to 4
in order with equal parity. A round is complete when word 4 arrives,
and is then delivered to all four partitions in the same cycle with the
round number modulo 16.

A word with an unexpected index or parity ends the partial round, which
is dropped and counted in ``TOP_STATUS.frame_drops``. If the offending
word has index 0 it starts a new round, otherwise the framer waits for
the next word with index 0. When the link is disabled, a partial round
is dropped and counted in the same way.

A whole round that is lost shows as a new round that starts with the
parity of the last round started. Dropped and lost rounds are both
counted in ``TOP_STATUS.frame_drops``, which saturates at 255. The
parity of the first round after the link is enabled or after a core
reset is not compared, and two whole rounds lost in a row cannot be
seen, because the word tag carries one parity bit. Words that arrive
during a core reset or at the first two ``core_clk`` edges after
``core_rst_n`` rises are neither stored nor counted.

The round number on ``syn_round`` is one more than that of the last
round delivered, plus the number of rounds missed in between. A missed
round is one that was dropped or lost whole, and a link disable after at
least one delivered round counts as one missed round if no round was
missed since the last delivered round when the link is disabled. Rounds
missed after the disable add to it. The number added for missed rounds
is at most 14, so a partition sees a gap in ``syn_round`` after every
loss and every link disable, also after 16 or more lost rounds. Rounds
are numbered from 0 at reset, missed rounds included, so the first round
delivered after a reset is numbered by the rounds missed before it, at
most 14.

3.4 Latency
-----------

A round reaches the ``syn_*`` ports of every partition exactly 4 cycles
after the cycle in which its last word is on the PHY's ``rx_*`` pins.
The path is the PHY receive register, the framer register and two spine
stations. The west partitions lie nearer the PHY but pass the same two
stations, so that all four see the same latency.

4 Correction link
=================

4.1 Beats
---------

A correction is two beats of 128 bits. Beat 0 holds bits 127 to 0 of the
commit record of section 6.2 and beat 1 holds bits 255 to 128. Both
beats of a correction leave on consecutive cycles. ``east_tag`` is
coded as follows.

=============  ====================================================================================
Bits           Meaning
=============  ====================================================================================
``[1:0]``      source partition: 0 ``u_part_x0``, 1 ``u_part_x1``, 2 ``u_part_z0``, 3 ``u_part_z1``
``[2]``        beat number, 0 or 1
``[3]``        0
=============  ====================================================================================

4.2 Credits
-----------

The neighbor's receive buffer holds 8 beats. The block starts with 8
credits after a core reset, spends one for each beat sent and regains
one for each cycle in which ``east_credit`` is 1. A correction is sent
only when at least 2 credits are held. A credit that would raise the
count above 8 is dropped and sets ``TOP_STATUS.credit_overflow``. The
neighbor's receive side must be reset with ``core_rst_n``
(AWASH-SWD integration notes, section 3.3).

4.3 Arbitration and latency
---------------------------

Each partition's corrections wait in a merger buffer of 4 beats. The
partition holds one credit for each free beat and regains it through
``cor_credit``. It sends a correction only while it holds at least 2
credits, and sends both beats on consecutive cycles. The merger picks
between partitions with ready corrections in round-robin order, starting
after the one last sent (with ``u_part_x0`` first after a reset), and
always sends both beats of a correction together. With no contention and
credits available, a beat on a partition's ``cor_*`` ports appears on
``east_*`` exactly 4 cycles later.

5 Registers
===========

5.1 Access rules
----------------

Registers are 32 bits wide at word addresses. Reads of an unmapped
address return 0 with ``apb_pslverr`` = 0. Writes to an unmapped or
read-only address are ignored and answered with ``apb_pslverr`` = 0.
Registers marked *core* live in the ``core_clk`` domain and are reached
through the bridge, which holds ``apb_pready`` low until the core side
has answered. Writes to ``TOP_STATUS``, ``PART_STS_LO`` and
``PART_STS_HI`` and reads of ``DEM_WRITE`` do not use the bridge. They complete like accesses to
APB-domain registers, with ``apb_pslverr`` = 0, also during a core
reset. An access to an APB-domain register whose setup phase lies in
the first ``apb_pclk`` cycle after ``apb_presetn`` rises completes with
one wait state. Every other access to an APB-domain register completes
with ``apb_pready`` = 1 in its access phase. Accesses to unmapped
addresses complete in the same way.

A bridge access that finds the core domain in reset, or that is in
flight when the core reset is asserted, completes with
``apb_pslverr`` = 1 and is never carried out after the reset. An access
whose acknowledge has left the core half before the reset, which is the
case for a reset in the last 40 ns before the access completes, ends
with ``apb_pslverr`` = 0, and its effect is cleared by the reset like
any other core state. An APB reset during an access ends it without a
response, and the core half drops any result that arrives for it. A core
reset of any legal length is seen by the APB half, because the core half
holds a flag from the reset until the APB half has acknowledged it. The
core domain counts as in reset until then, which is up to 6 ``apb_pclk``
cycles after ``core_rst_n`` rises, or after ``apb_presetn`` rises where
an APB reset overlaps those cycles, so a core-register access in that
time ends with ``apb_pslverr`` = 1.

A read of ``DEM_WRITE`` returns 0. An address that is not a multiple
of 4 is unmapped.

5.2 Register map
----------------

The register map is listed below.

=========  ==================  ====  ======  ======================================================
Address    Name                Type  Domain  Function
=========  ==================  ====  ======  ======================================================
``0x000``  ``ID``              RO    apb     ``0x5357_4401``
``0x004``  ``PHY_CFG``         RW    apb     PHY configuration pins ``cfg[15:0]``
``0x008``  ``PHY_STATUS``      RO    apb     PHY status pins after synchronizers ``[7:0]``
``0x010``  ``DEM_ADDR``        RW    apb     ``[9:0]`` partition configuration address
``0x014``  ``DEM_DATA_LO``     RW    apb     configuration data bits 31 to 0
``0x018``  ``DEM_DATA_HI``     RW    apb     configuration data bits 63 to 32
``0x01C``  ``DEM_WRITE``       WO    core    ``[0]`` basis (0 X, 1 Z); starts the write
``0x020``  ``TOP_STATUS``      RO    core    framer and merger status
``0x040``  ``PART_STS_LO``     RO    core    status bits 31 to 0 of partition ``(addr - 0x40) / 8``
``0x044``  ``PART_STS_HI``     RO    core    status bits 63 to 32, same partition
=========  ==================  ====  ======  ======================================================

``PART_STS_LO`` and ``PART_STS_HI`` repeat at ``0x048``, ``0x050`` and
``0x058`` (and ``0x04C``, ``0x054``, ``0x05C``) for partitions 1 to 3.
The two halves are captured by separate reads and need not come from
the same cycle.

5.3 PHY configuration
---------------------

``PHY_CFG`` resets to 0. All 16 bits drive the PHY's ``cfg`` pins, and
bit 0 also enables the link. While bit 0 is 1, a write is carried out
only if its bit 0 is 0 and its bits 15 to 1 equal the register's.
Any other write is refused with ``apb_pslverr`` = 1 and has no effect.
While ``scan_en`` is 1 the ``cfg`` pins are held at 0. An APB reset
alone returns ``PHY_CFG`` to 0, which disables the link.

5.4 Configuration writes
------------------------

Software writes ``DEM_ADDR``, ``DEM_DATA_LO`` and ``DEM_DATA_HI`` and
then ``DEM_WRITE``. The write reaches both partitions of the chosen
basis in the same cycle (``cfg_valid`` with the staged address and
data) and completes once both have accepted it. The APB side keeps a
copy of each basis's enable bit (``CTRL.enable``, section 6.4). A write
to a DEM word (``DEM_ADDR[9]`` = 0) of a basis whose enable copy is 1
is refused with ``apb_pslverr`` = 1. The enable copy is cleared by
either reset.

5.5 Top status
--------------

``TOP_STATUS`` fields are listed below. Counters reset to 0 on a core
reset and saturate.

=========  ====================  ============================================
Bits       Field                 Meaning
=========  ====================  ============================================
``15:0``   ``rounds``            rounds delivered to the partitions (wraps)
``23:16``  ``frame_drops``       rounds dropped or lost whole
``24``     ``credit_overflow``   an east credit was dropped (sticky)
``28:25``  ``credits``           east credits held now
``31:29``  --                    0
=========  ====================  ============================================

6 Partition configuration and status
====================================

6.1 Configuration space
-----------------------

``cfg_addr`` selects one of the words below.

=====================  ======================================================================
``cfg_addr``           Target
=====================  ======================================================================
``0x000`` - ``0x0FF``  prior memory word ``cfg_addr[7:0]`` (decoder datasheet, section 7.3)
``0x100`` - ``0x1FF``  class memory word ``cfg_addr[7:0]`` (decoder datasheet, section 7.2)
``0x200``              ``CTRL``
``0x201`` - ``0x3FF``  ignored
=====================  ======================================================================

A DEM write while ``CTRL.enable`` or ``busy`` is 1 is ignored by the
partition (section 6.4).

6.2 Commit record
-----------------

Each window commit produces one 256-bit record, which is also kept in
the commit ring. Its fields are listed below.

=============  ================  ========================================================
Bits           Field             Meaning
=============  ================  ========================================================
``143:0``      ``frame``         correction of the 144 data qubits (1 = flip)
``159:144``    ``window``        window number since reset, from 0 (wraps)
``163:160``    ``iterations``    BP iterations run, 1 to the cap
``164``        ``converged``     BP ended with every detector satisfied
``171:165``    ``pushed``        defects pushed to the next window by post-processing
``178:172``    ``pairs``         defect pairs resolved by post-processing
``184:179``    ``min_llr``       least posterior magnitude over committed columns
``196:185``    ``low_count``     committed columns whose magnitude is below the threshold
``200:197``    ``first_round``   round number of the window's oldest round
``255:201``    --                0
=============  ================  ========================================================

6.3 Status word
---------------

``sts_data`` is a register output with the fields below.

=============  ====================  ============================================================================
Bits           Field                 Meaning
=============  ====================  ============================================================================
``15:0``       ``windows``           windows committed since reset (wraps)
``23:16``      ``dropped``           rounds dropped for lack of a free slot or at a gap during a load (saturates)
``27:24``      ``last_iterations``   iterations of the last committed window
``28``         ``last_converged``    converged bit of the last committed window
``29``         ``busy``              a window is in progress
``30``         ``enabled``           ``CTRL.enable``
``31``         ``dem_error``         the class table exceeds 126 rows (decoder datasheet, section 5.2)
``43:32``      ``max_window``        longest window in cycles (saturates at 4095)
``51:44``      ``max_turnaround``    longest turnaround in cycles (saturates at 255)
``58:52``      ``last_pushed``       pushed defects of the last committed window
``63:59``      --                    0
=============  ====================  ============================================================================

Every field is 0 after a core reset.

``max_window`` is the number of cycles from the first cycle of a
window's load to the cycle in which its commit record is written to the
ring, both included. ``max_turnaround`` is measured only when a window's
load starts within 2 cycles of the previous window's release, and is the
number of cycles from the previous window's last posterior write to the
new window's first edge-sign read (0 if they were in the same cycle).

``pairs`` saturates at 127. With no committed columns ``min_llr`` is 63
and ``low_count`` is 0. When all 64 ring entries wait for credits, the
commit waits for a free entry, and the next window waits with it, so
that rounds can be dropped in the window buffer.

6.4 CTRL
--------

``CTRL`` is write-only. Its fields are listed below.

=========  ===============  =======  ==========================================
Bits       Field            Reset    Meaning
=========  ===============  =======  ==========================================
``0``      ``enable``       0        accept rounds and decode
``4:1``    ``iter_cap``     7        iteration cap (0 or above 7 reads as 7)
``10:5``   ``threshold``    4        low-confidence threshold for ``low_count``
=========  ===============  =======  ==========================================

A window takes ``iter_cap`` when it starts and ``threshold`` when its
commit starts. Rounds that arrive while
``enable`` is 0 are ignored and not counted.
DEM writes are carried out only while ``enable`` is 0 and no window is
in progress (``busy`` in the status word is 0), and are ignored
otherwise, so that software must wait for ``busy`` to fall after
clearing ``enable``.
Clearing ``enable`` lets a window in progress finish, and discards the
rounds held in the window buffer, so that the next window after the
enable is set again is a first window.

7 Resets
========

7.1 Core reset alone
--------------------

``core_rst_n`` low for at least 3 ``core_clk`` cycles resets every
``core_clk`` register: framer, stations, merger (8 east credits), all
four partitions (empty window buffer, ``CTRL`` at its reset value) and
the core half of the bridge. Rounds, corrections and credits in flight
are lost, and corrections not yet sent are never sent. APB registers
keep their values, except that a bridge access in flight ends with
``apb_pslverr`` = 1 and the DEM enable copies are cleared. The class
rows and data effects are held in registers that the reset clears, so
software must write the DEM again after a core reset before it sets
``CTRL.enable``. All four partitions
leave reset in the same cycle.

7.2 APB reset alone
-------------------

``apb_presetn`` low for at least 3 ``apb_pclk`` cycles resets every
``apb_pclk`` register. ``PHY_CFG`` returns to 0, which disables the
link, and the framer drops and counts a partial round. A bridge access
in flight is abandoned, and the core half discards any result for it.
Partition state and core counters are kept.
