.. ---------------------------------------------------------------------------
.. phy_interface_1.rst  Flat timing of the link PHY's pins
.. ---------------------------------------------------------------------------

=============================
PHY interface in flat timing
=============================

The link PHY's pins were timed flat on the routed layouts of commit
``a5d3946``, built from an empty build folder: the partition at 6_final
and the top at 7_eco, both netlists, the top's SPEF and the partition's
SPEF on each of the four copies. One timing session ran per mode (func,
shift) and corner (SS, FF) with ``constraints/swd_top_<mode>.sdc`` and
the PHY's Liberty of that corner. The commands were::

    make phy-interface CHECK_THREADS=4
    make phy-interface-bad CHECK_THREADS=4

Every stage printed "inputs unchanged". The four sessions of each
command took 42 to 47 s together.

1 Pin groups
============

Each session times the PHY's pins in four groups and checks that every
pin of the instance is in one of them. The data pins must be timed on
all 69 pins and end at the registers of ``swd_phy_rx``. Each ``cfg``
pin must start at its own bit of the PHY_CFG register, and each
``status`` pin must end at the first stage of its own synchronizer,
whose output reaches the D pin of the second stage. The report fails on
a negative slack, a missing group or pin, a pin count that differs from
the Liberty's buses, and any line that it cannot parse.

The worst slack of each group is given below in ps. The clock-to-out is
the PHY's data arc, read from its Liberty at each pin's load, less the
insertion of the PHY's internal clock (150 ps at SS, none at FF).

======  ======  =====  ======  =================  =================  ==============
Group   Pins    Mode   Corner  Worst setup        Worst hold         Clock-to-out
======  ======  =====  ======  =================  =================  ==============
data    69      func   SS      +333.8             +476.7             380.0 to 381.7
data    69      func   FF      +911.6             +43.9              70.0
data    69      shift  SS      +9,222.8           +476.7             380.0 to 381.7
data    69      shift  FF      +9,800.6           +43.9              70.0
cfg     16      func   SS      no check, static   no check, static   no arc
cfg     16      func   FF      no check, static   no check, static   no arc
cfg     16      shift  SS      held at 0          held at 0          no arc
cfg     16      shift  FF      held at 0          held at 0          no arc
status  8       func   SS      +1,084.3 (bound)   no check, async    no arc
status  8       func   FF      +1,094.1 (bound)   no check, async    no arc
status  8       shift  SS      +1,084.3 (bound)   no check, async    no arc
status  8       shift  FF      +1,094.1 (bound)   no check, async    no arc
======  ======  =====  ======  =================  =================  ==============

The data group comprises ``rx_data[63:0]``, ``rx_valid`` and
``rx_tag[3:0]``. Its Liberty arc is 530.0 ps at SS on the lightly
loaded pins, where the table is flat up to 5.76 fF, and 531.7 ps on the
most heavily loaded one. The timer applies the constraints' 5% derate
to the arc as to any cell, so the worst setup path carries 556.5 ps.
The status figure is the slack against the 1,111 ps ``set_max_delay``
bound into the synchronizers. The wire on the worst status path is
1.6 ps.

2 Clock pin
===========

The PHY's ``clk`` pin is driven by the ``core_clk`` tree
(``clkbuf_leaf_21_core_clk``). Its arrival and that of the receive
registers' clock pins are given below in ps, early and late.

======  ======  =============  =============  ==============  ========================
Mode    Corner  PHY ``clk``    Receive        Liberty arc     PHY insertion
======  ======  =============  =============  ==============  ========================
func    SS      471.6, 532.7   469.8, 537.2   530.0 to 531.7  150 inside the arc
func    FF      270.2, 304.5   270.5, 310.0   70.0            none credited
shift   SS      471.6, 532.7   469.8, 537.2   530.0 to 531.7  150 inside the arc
shift   FF      270.2, 304.5   270.5, 310.0   70.0            none credited
======  ======  =============  =============  ==============  ========================

The PHY's Liberty has no clock tree path, so the insertion is taken to
lie inside the output arcs. At SS the data is launched 150 ps after the
pin by the arc itself. At FF the arc takes no credit for the insertion,
so the 43.9 ps hold slack is a lower bound.

3 Worst paths
=============

Data setup, func SS (``func_SS_data_setup.rpt``)::

    532.73 ^ u_phy/clk (link_phy)
   1089.23 ^ u_phy/rx_valid (link_phy)
   1215.58 ^ u_phy_rx.word_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   1549.34   data required time
    333.77   slack (MET)

Data hold, func FF (``func_FF_data_hold.rpt``)::

    270.18 ^ u_phy/clk (link_phy)
    336.68 v u_phy/rx_data[47] (link_phy)
    337.03 v u_phy_rx.word_data[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    306.70 ^ u_phy_rx.word_data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     43.93   slack (MET)

Configuration, latest arrival, func SS (``func_SS_cfg_late.rpt``)::

    274.23 ^ u_apb_regs.phy_cfg_q[9]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    729.67 v _13345_/Y (NOR2x1_ASAP7_75t_R)
    739.02 v u_phy/cfg[9] (link_phy)
    (Path is unconstrained)

Status bound, func SS (``func_SS_status_bound.rpt``)::

      0.00 ^ u_phy/status[2] (link_phy)
      1.56 ^ u_apb_regs.g_status[2].u_sync.first_stage$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
   1111.00   max_delay
   1084.29   slack (MET)

Each session also printed four kinds of expected warning: the
``status`` pins have no timing group, the ``set_max_delay`` starts at
them, no LEF was read, and the fill and tap cells are empty boxes.

4 Failing input
===============

``make phy-interface-bad`` copies the SS view with the data arcs raised
from 530 to 1,300 ps into ``build/checks/phy/bad/views`` and runs the
same check, which must fail on the data group's setup. It did::

    data    rx_data[63:0], rx_valid, rx_tag[3:0]  func   SS      -474.7   +1208.2   1150.0 to 1151.7
    FAIL  func SS data: setup slack -474.7 ps
    slow PHY data arcs caught at the data group's setup

The shift mode passed with the same view, since its 10 ns period leaves
+8,414.3 ps.

5 Unchecked
===========

The items below are not timed.

- Hold on ``status``. The pins have no launching clock, so no hold check
  can start there. Only the wire bound applies, and the two-flop
  synchronizers resolve metastability.
- ``cfg`` in func mode. The PHY's Liberty gives the pins no setup or
  hold check, because the configuration is written only while the link
  is disabled. The arrival (435.9 to 739.0 ps at SS) is reported only.
- ``cfg`` in shift mode. Case analysis on ``scan_en`` holds every pin at
  0, so no path reaches them. The gate is checked as a constant only.
- The 150 ps insertion at SS is a figure of the PHY's views and is not
  measured here. The FF arc leaves it out, so setup at FF is optimistic
  by the FF insertion, with 911.6 ps of slack.
