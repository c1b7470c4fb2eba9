.. ---------------------------------------------------------------------------
.. integration.rst  Requirements on the die that carries swd_top
.. ---------------------------------------------------------------------------

===========================
AWASH-SWD integration notes
===========================

1 Block
=======

``swd_top`` is delivered as a hardened block with its GDS, LEF, Liberty
models for the slow and fast corners, a gate-level netlist, extracted
parasitics and the constraints of both modes. The PHY (``link_phy``) is
a black box inside it. Its LEF, Liberty and Verilog stub are delivered
with the block, and its layout comes from the link PHY's own team. The
die must provide what is listed in this document, because the block's
sign-off assumes it.

2 Views
=======

The hand-off views are built by ``make handoff`` into
``build/handoff``, one folder for each block, with a SHA-256 manifest.
The views of ``swd_top`` are listed below, and ``swd_part`` gets the same
set under its own name.

======================  ===========================================  ==========================
View                    File                                         Made by
======================  ===========================================  ==========================
Layout                  ``swd_top.gds``                              stream-out and merge
Abstract                ``swd_top.lef``                              abstract writer
Timing, slow corner     ``swd_top_ss.lib``                           timing model writer
Timing, fast corner     ``swd_top_ff.lib``                           timing model writer
Netlist                 ``swd_top.v``                                final layout
Parasitics              ``swd_top.spef``                             extraction of the final layout
Constraints             ``swd_top_func.sdc``, ``swd_top_shift.sdc``  ``constraints/``
PHY views               ``link_phy.lef``, ``link_phy_*.lib``,        ``views/link_phy``
                        ``link_phy.v``
======================  ===========================================  ==========================

The partition budgets are not yet part of the hand-off.

3 Clocks and resets
===================

``core_clk`` (1.111 ns) enters on the north edge at the mouth of the
channel between the north partitions, and ``apb_pclk`` (10 ns) on the
north edge above the PHY. The two are asynchronous. The block drives
the PHY's ``clk`` pin itself, so the die routes no clock to the PHY.

``core_rst_n`` and ``apb_presetn`` are asynchronous inputs, each
synchronized inside the block. Each must stay low for at least 3 cycles
of its own clock. The feed-forward controller's receive side for the
east link must be reset by ``core_rst_n``, because the block's credit
count restarts at the controller's buffer depth of 8 beats after a core
reset.

4 Power
=======

The block's power grid ends in M9 straps. The die must land a bump on
each strap crossing as listed below, because the block's IR analysis
assumes these feed points.

=======================  ==============================  =====================
Region                   Pitch for each rail             Landing on M9
=======================  ==============================  =====================
Block                    40 um, VDD and VSS interleaved  16 um
PHY and its halo         20 um                           16 um
=======================  ==============================  =====================

The IR-drop limit of 3% of the 0.70 V supply (21 mV) for each rail is
shared as 2% (14 mV) at the top level and 1% (7 mV) inside a partition.
The PHY's supply pins must see at most 2% drop (14 mV), which is the PHY
team's requirement and is reported by the project's own script. For
the analysis the PHY draws 50 mW from the core supply through its own
M7 pins, and each SRAM 3 mW.

5 Layers and keep-outs
======================

The block routes signals on M1 to M7 and uses M8 and M9 for power. No
wire of the die may cross the block below M8. The PHY and its 8 um halo
hold no cells, and no wire runs on M1 to M7 over them except those to
the PHY's pins.

6 Test
======

Scan is full and mux-based. The block has 36 chains, ``scan_in[35:0]``
to ``scan_out[35:0]`` on the south edge below the PHY. Shift runs at
10 ns on both clocks with ``scan_en`` at 1. While ``scan_en`` is 1 the
PHY's configuration pins are held at 0.
