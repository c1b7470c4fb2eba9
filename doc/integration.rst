.. ---------------------------------------------------------------------------
.. integration.rst  Requirements on the die that carries swd_top
.. ---------------------------------------------------------------------------

===========================
AWASH-SWD integration notes
===========================

1 Block
=======

``swd_top`` is a hardened ASAP7 block that decodes syndrome rounds at
900 MHz at SS (0.63 V, 100 C). It contains the link PHY (``u_phy``,
module ``link_phy``) as a black box, the top-level logic and four
placements of the hardened decoder partition ``swd_part``. The PHY's
layout comes from the PHY team. The die must provide what this document
lists, because the block's sign-off assumes it.

The die is 459.324 x 382.590 um (175,733 um2, 1.20 : 1), and its core
fills it. The outline is derived in the decoder datasheet
(AWASH-SWD decoder datasheet, section 9). A spine 24.03 um high runs
from west to east between y = 179.280 um and y = 203.310 um. Two
partitions lie north of it and their mirror images south of it. The PHY
sits 8 um from the west edge, centered on the spine, with its pins
facing east. The layout figures in this document are those of the
final layouts of the run record "Release 1.0.4", which are those of the
second clean run built again.
Its blocks are placed as listed below, with coordinates from the die's
south-west corner.

=============  ==========  ===========  ==================  ==================
Instance       Master      Orientation  Lower left (um)     Upper right (um)
=============  ==========  ===========  ==================  ==================
``u_part_x0``  swd_part    R0           84.096, 203.310     265.752, 382.590
``u_part_z0``  swd_part    R0           277.632, 203.310    459.288, 382.590
``u_part_x1``  swd_part    MX           84.096, 0.000       265.752, 179.280
``u_part_z1``  swd_part    MX           277.632, 0.000      459.288, 179.280
``u_phy``      link_phy    R0           8.000, 136.320      68.000, 246.320
=============  ==========  ===========  ==================  ==================

The channel between the west and east partitions is 11.880 um wide, and
the east partitions end 0.036 um short of the east edge. The top's own
logic is placed along the spine. The PHY receive register and the
status synchronizers sit next to the PHY's halo, the bridge, the APB
registers and the framer follow east of it, the spine stations stand
where each partition's links enter, and the merger fills the east end
of the spine next to the east pins.

The layers are used as listed below.

=============  ============================  =====================================================
Level          Signals                       Power
=============  ============================  =====================================================
Partition      M1 to M6                      rails on M1 and M2, straps on M5 and M6, supply pins on M6
Top            M2 to M7 (clocks M4 to M7)    rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
PHY            pins on M4 and M6             supply pins on M7
=============  ============================  =====================================================

The block occupies every layer from M1 to M9, and its abstract view
obstructs them all. The die therefore routes no wire across the block.
It connects to the signal pins on the block's edges and lands its bumps
on the M9 straps (section 4).

2 Pins
======

2.1 Placement
-------------

The signal pins of the final layout are listed below by group. Positions
are the pin centers along the edge, from the die's south-west corner.
Within a group the pins follow the order of the port column, each bus
from bit 0 up, and alternate between the two layers given.

=================  =============================================================  ======  ======================  ==========
Group              Ports                                                          Edge    Position (um)           Layers
=================  =============================================================  ======  ======================  ==========
Core clock         ``core_clk``                                                   north   x = 270.684             M5
Core reset         ``core_rst_n``                                                 north   x = 273.168             M7
APB clock          ``apb_pclk``                                                   north   x = 2.460               M5
APB reset          ``apb_presetn``                                                north   x = 3.408               M7
APB                ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,  north   x = 4.284 to 81.708     M5, M7
                   ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
                   ``apb_pslverr``
Corrections        ``east_valid``, ``east_tag``, ``east_credit``, ``east_data``   east    y = 180.876 to 201.744  M4, M6
Scan               ``scan_en``, ``scan_in``, ``scan_out``                         south   x = 2.556 to 81.708     M5, M7
=================  =============================================================  ======  ======================  ==========

The clock and reset pins of the core domain stand at the mouth of the
channel between the north partitions. The APB and scan groups lie above
and below the PHY's column, and the correction group on the spine,
facing the feed-forward controller that abuts the east edge. The PHY's
line side is not a pin of the block. It reaches the PHY's own bumps
through the PHY team's layout. The supply pins are the M9 straps of
section 4.

2.2 Port timing
---------------

The block's constraints assume the port timing below. The budgets of
the data and scan ports are counted from the mean clock arrival at the
block's registers, and the earliest arrival is taken at that clock
edge. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 5 fF.

=====================================  ============  ================  ================
Ports                                  Clock         Budget, ``func``  Budget, ``shift``
=====================================  ============  ================  ================
APB inputs and outputs                 ``apb_pclk``  5 ns              5 ns
``east_*`` inputs and outputs          ``core_clk``  450 ps            3 ns
``scan_in``, ``scan_out`` 0 to 34      ``core_clk``  450 ps            3 ns
``scan_in``, ``scan_out`` 35           ``apb_pclk``  450 ps            3 ns
``scan_en``                            both          450 ps            3 ns
``core_rst_n``, ``apb_presetn``        own clock     1,111 ps          1,111 ps
=====================================  ============  ================  ================

The reset figure is a bound on the wire from the pin to its
synchronizers, independent of clock latency, and has no hold check.
Because the budgets count from the block's registers, the die's clock
tree must balance the registers of the APB master and of the
feed-forward controller against the insertion that the block's timing
models give for each clock pin.

3 Clocks and resets
===================

3.1 Clocks
----------

The block takes the two clocks below. They are asynchronous to each
other, and both run at 10 ns in mode ``shift``.

============  ==================  =======================  ================================================================
Clock         Period, ``func``    Enters                   Reaches
============  ==================  =======================  ================================================================
``core_clk``  1.111 ns (900 MHz)  north, x = 270.684 um    partitions, PHY ``clk``, framer, stations, merger, bridge core half
``apb_pclk``  10 ns (100 MHz)     north, x = 2.460 um      APB registers, PHY sideband, bridge APB half
============  ==================  =======================  ================================================================

The constraints take 30 ps of setup and 8 ps of hold uncertainty for
each clock and 5% on-chip variation. The block builds one tree for each
clock from its pin. The ``core_clk`` tree starts at the channel mouth
and reaches the partitions' clock pins, which lie at the centers of
their spine edges. Each partition's timing model carries the insertion
from its ``core_clk`` pin to its registers (278 ps to 344 ps at SS for
a sharp edge), and the top's tree balances the top's registers against
it.

The block drives the PHY's ``clk`` pin from the ``core_clk`` tree, so
the die routes no clock to the PHY. The pin is a plain sink of the
tree, because the PHY's timing views hold its insertion inside their
output arcs. The PHY team gives an internal insertion of 150 ps and a
clock-to-output of 380 ps at most at SS, so the SS arc from ``clk`` is
530 ps. The FF arc is the team's minimum of 70 ps, and no insertion is
credited at FF, which keeps hold at the receive register pessimistic.
The TT view repeats the SS arcs.

3.2 Resets
----------

Both resets are asserted asynchronously and released through two-flop
synchronizers, the core reset in each of the two domains. Each must
stay low for at least 3 cycles of its own clock. The behaviour of each
reset alone is given in the interface specification (AWASH-SWD ports,
registers and timing, section 7).

3.3 Feed-forward controller
---------------------------

The controller's receive buffer must hold 8 beats and return one credit
on ``east_credit`` for each beat that it frees. The block starts with 8
credits after a core reset. It drops a credit that would raise its
count above 8 and flags it in ``TOP_STATUS.credit_overflow``.

The controller's receive side must be reset by ``core_rst_n``. A core
reset of the block alone restores its 8 credits while the controller
may still hold beats, and the block would then send beats into full
entries. While ``scan_en`` is 1, the ``east_*`` outputs show chain
contents, so the controller must ignore them during a shift. The
core reset that must follow every shift restarts both sides together.

4 Power
=======

4.1 Bumps
---------

The block's grid ends in M9 straps 2 um wide, running the full height
of the die. A VSS strap stands at x = 8 + 20k um and a VDD strap at
x = 18 + 20k um, 23 of each. These straps are the block's supply pins.
Below them the grid has M8 straps at a 10 um pitch, closed to 6 um
across the band of the PHY and its halo, and M7 straps that join the
partitions' M6 pins and the PHY's M7 pins.

The die must land a bump on each site of the map below, each on 16 um
of its strap centered on the site, because the block's IR analysis
feeds the grid at these sites and nowhere else. The PHY draws 50 mW
over 6,600 um2 (7.6 W/mm2), so over the PHY and its halo
(x = 0 to 76 um, y = 128.32 to 254.32 um) every strap of both rails
takes a bump every 20 um. Elsewhere each rail has a bump every 40 um in
both directions, VSS offset from VDD by 10 um in x and 20 um in y.

=================  ======  ==========================  ===========================  =====
Region             Rail    Columns, x (um)             Rows, y (um)                 Sites
=================  ======  ==========================  ===========================  =====
Block              VDD     18 + 40k, 18 to 458         20 + 40k, 20 to 380          114
Block              VSS     28 + 40k, 28 to 428         40 + 40k, 40 to 360          93
PHY and its halo   VDD     18, 38, 58                  130 + 20k, 130 to 250        21
PHY and its halo   VSS     8, 28, 48, 68               140 + 20k, 140 to 240        24
=================  ======  ==========================  ===========================  =====

Block sites that fall over the PHY and its halo are replaced by the
denser sites, which gives 135 VDD and 117 VSS bumps. The sign-off
configuration holds them as feed points, every 2 um along each landing
(``signoff/swd_top_power.toml``, 1,179 on VDD and 1,053 on VSS).

4.2 IR drop
-----------

Sign-off solves static IR drop at the typical corner, whose supply is
0.70 V, so every share in this section is a share of 0.70 V. The block
may lose 3% (21 mV) on each rail. Because the drops of the two levels
add, this is shared as 2% (14 mV) at the top level and 1% (7 mV) inside
a partition. For the analysis the PHY draws 50 mW from VDD through its
M7 pins and each SRAM 3 mW.

The PHY team requires a drop of at most 2% (14 mV) at the PHY's supply
pins, on VDD and on VSS. The PHY's pins join the top's grid directly, so
the top's 2% share covers them. The drop is read from the sign-off IR
solution at the terminals of the PHY's M7 straps by the project's own
check (``make phy-ir``), which takes the worst terminal of each rail.
The drop measured at the PHY's supply pins is listed below.

======  ===============  ===========  =================  ===============
Rail    Terminal (um)    Drop (mV)    Share of 0.70 V    Limit
======  ===============  ===========  =================  ===============
VDD     35.50, 191.32    5.82         0.83%              14 mV (2%)
VSS     40.50, 191.32    9.56         1.37%              14 mV (2%)
======  ===============  ===========  =================  ===============

The figures come from the top's sign-off IR solution of the run record
"Release 1.0.4". The worst drop of the top as a whole is 10.05 mV
(1.44%), and of a partition 2.78 mV (0.40%), so the two levels together
lose 12.83 mV (1.83%) of the 21 mV. Read against the SS supply of
0.63 V, the same drops are 1.60% at the top, 0.44% in a partition,
2.04% for both levels, and 0.92% (VDD) and 1.52% (VSS) at the PHY's
pins. The workload power of the same run at TT is 418.2 mW for the
block, of which 90.7 mW is each partition's and 50 mW the PHY's. These figures rest on the estimated SRAM and PHY power of
section 8.2.

5 PHY keep-out
==============

The PHY and its 8 um halo hold no cells, and no wire runs over them on
M1 to M7 except those to the PHY's pins. The region spans x = 0 to
76 um and y = 128.32 to 254.32 um, and it reaches the west edge of the
die because the PHY sits 8 um from it. The floorplan builds the
keep-out (``flow/top/keepout.tcl``) as follows:

- Rows are cut two rows (0.54 um) clear of the region on every side,
  because a rail that ended at the blockage would get no vias to the
  straps. The final layout has 471 rows cut.
- A hard placement blockage covers the region.
- Routing blockages cover the region on M1 to M7. On the PHY's pin
  layers (M4 and M6) each pin keeps a corridor to the east edge of the
  halo, three tracks wider than the pin on each side, because the
  router treats the blockages as wide metal. The final layout holds 195
  routing blockages.

The block's M8 and M9 mesh continues over the PHY and carries the
denser bumps of section 4.1.

6 PHY interface
===============

The PHY's interface is timed in the flat timing of the assembled
block, which reads the final netlists and extracted parasitics of both
levels with the PHY's SS and FF views, in both modes. The PHY's own
insertion enters the checks through its output arcs (section 3.1). The
pin groups are timed as listed below.

==========  ================================================  ========================================================
Group       PHY pins                                          Check
==========  ================================================  ========================================================
Receive     ``rx_data[63:0]``, ``rx_valid``, ``rx_tag[3:0]``  setup and hold into ``swd_phy_rx`` on ``core_clk``
Config      ``cfg[15:0]``                                     arrival from the ``PHY_CFG`` register, held at 0 in ``shift``
Status      ``status[7:0]``                                   wire to the first stage of a two-flop synchronizer
Clock       ``clk``                                           arrival beside that of the receive register's clock
==========  ================================================  ========================================================

The 16 configuration pins are driven from ``PHY_CFG`` through a gate
that holds them at 0 while ``scan_en`` is 1 (interface specification,
section 5.3). Every change is launched by ``apb_pclk``, asynchronously
to the PHY's ``clk``. ``cfg[0]`` changes at every write that enables or
disables the link, while the PHY is clocked and sending.
``cfg[15:1]`` change at writes while the link is disabled, and a write
that enables the link changes them at the same ``apb_pclk`` edge as
``cfg[0]``. An APB reset alone clears all 16 pins within three
``apb_pclk`` cycles of ``apb_presetn`` falling, also while the link is
enabled and words arrive. The PHY's views give these pins no timing
check, because the PHY is assumed to take them through its own
synchronizers or to accept a change at any time, and their arrival is
reported. The 8 status
pins change at any time and enter two-flop synchronizers on
``apb_pclk``. The constraints bound their wire to the first stage at
1,111 ps, and no hold check starts there. The results of each mode and
corner are listed below.

==========  ======  ======  ===========  ==========  ====================
Group       Mode    Corner  Setup (ps)   Hold (ps)   Clock-to-out (ps)
==========  ======  ======  ===========  ==========  ====================
Receive     func    SS      +336.9       +464.2      380.0 to 382.3
Receive     func    FF      +919.8       +36.1       70.0
Receive     shift   SS      +9,225.9     +464.2      380.0 to 382.3
Receive     shift   FF      +9,808.8     +36.1       70.0
Config      func    both    no check     no check    no arc
Config      shift   both    held at 0    held at 0   no arc
Status      both    SS      +1,084.5     no check    no arc
Status      both    FF      +1,094.4     no check    no arc
==========  ======  ======  ===========  ==========  ====================

The clock-to-output is the arc that the timer reads from the PHY's
views at each pin's load, less the 150 ps insertion at SS. The latest
configuration pin arrives 722 ps after the ``apb_pclk`` edge at SS in
``func``. The PHY's ``clk`` pin sees the clock at 479.8 to 538.3 ps at
SS and 272.9 to 305.8 ps at FF, against 479.2 to 552.8 ps and 274.9 to
322.9 ps at the receive register. These figures come from
``make phy-interface`` on the final layouts of the run record
"Release 1.0.4". The first figures are in the record "PHY interface in flat timing".

7 Partition budgets
===================

The partition's own constraints give each of its ports 40% of the
period as an input or output budget (444 ps in ``func`` and 4 ns in
``shift``), counted from the mean clock arrival at the partition's
registers. The hand-off budgets are derived from the top's flat timing
instead. For each port of ``swd_part`` and each mode, the input budget
is the latest arrival at the port from the top side, and the output
budget is the time that the top takes from the port to its capturing
register, both counted in the same way as the partition's own. Each
port also carries its boundary slack, the worst slack of the flat paths
through it. A partition that is built again must keep its port timing
inside these budgets to keep the assembled block's timing.

The budgets are delivered as ``budgets/swd_part_budgets.rst``,
together with the flat timing reports that they were derived from. The
budgets of mode ``func`` are listed below by port, in ps, as the worst
bit of the four copies at SS, with the worst slack through each port.

==============  ======  ====  ==========  ===========  ==================  =================
Port            Dir     Bits  Late (ps)   Early (ps)   Setup at SS (ps)    Hold at FF (ps)
==============  ======  ====  ==========  ===========  ==================  =================
``syn_data``    input   72    154.3       82.8         +693.3              +56.0
``syn_round``   input   4     151.9       89.0         +707.1              +63.2
``syn_valid``   input   1     126.9       102.4        +723.7              +67.1
``cfg_addr``    input   10    129.1       90.4         +724.9              +56.9
``cfg_wdata``   input   64    148.2       88.8         +608.2              +55.0
``cfg_valid``   input   1     142.9       96.1         +545.4              +62.4
``cfg_ready``   output  1     292.6       30.5         +477.2              +45.6
``cor_data``    output  128   168.4       47.6         +699.1              +35.1
``cor_valid``   output  1     214.2       46.8         +616.3              +47.4
``cor_last``    output  1     134.5       51.2         +704.8              +40.8
``cor_credit``  input   1     189.1       104.3        +617.3              +82.1
``sts_data``    output  64    405.3       -13.3        +360.3              +35.0
``rst_n``       input   1     135.6       97.9         +615.8              +61.7
``scan_in``     input   8     689.3       126.2        +174.6              +96.2
``scan_out``    output  8     733.8       165.3        +82.2               +116.6
``scan_en``     input   1     held        held         no path             no path
==============  ======  ====  ==========  ===========  ==================  =================

Every boundary path closes. The worst is +82.2 ps of setup at SS
(``u_part_z0/scan_out[5]``) and +35.0 ps of hold at FF
(``u_part_z1/sts_data[5]``). In ``func`` the partition's scan chains
reach the top's scan ports over wires, and those ports carry the top's
450 ps delay, so the arrival at ``scan_in`` (689 ps) and the need at
``scan_out`` (734 ps) lie beyond the partition's 444 ps budget. The
hold need at ``sts_data`` lies 13.3 ps ahead of the partition's zero
budget. Flat timing is the judge at these ports. In ``shift`` every
late figure is within the 4 ns budget. The figures come from
``make handoff`` on the final layouts of the run record
"Release 1.0.4", which gave the same budget table as the hand-offs of
releases 1.0.1 to 1.0.3. The first
figures are in the record "First hand-off, partition budgets and Liberty
check".

8 Hand-off
==========

8.1 Views
---------

``make handoff`` builds the hand-off in ``build/handoff``, with one
folder each for ``swd_top``, ``swd_part`` and ``link_phy``. The views of
``swd_top`` are listed below, and ``swd_part`` has the same set under
its own name, made in the same way from its routed layout.

====================  ============================================  ===============================================================
View                  Files                                         Made by
====================  ============================================  ===============================================================
Layout                ``swd_top.gds``                               stream-out of the final layout, merged with the kit's cells
                                                                    and the partition's GDS
Abstract              ``swd_top.lef``                               abstract writer, on the final layout
Timing, SS and FF     ``swd_top_ss.lib``, ``swd_top_ff.lib``        timing model writer, one corner at a time, on the final layout
                                                                    and that corner's parasitics
Netlist               ``swd_top.v``                                 final layout, after the hold ECO
Parasitics            ``swd_top_ss.spef``, ``swd_top_ff.spef``      extraction of the final layout
Constraints           ``swd_top_func.sdc``, ``swd_top_shift.sdc``   each mode's constraints as one self-contained file
====================  ============================================  ===============================================================

The GDS keeps the PHY as its LEF view. The die's GDS merge must replace
the cell ``link_phy`` with the PHY team's layout. The kit's extraction
rules hold one RC corner, so the SS and FF parasitic files are the same
extraction. The timing models leave out the input driving cell, which
would otherwise be counted into every input arc.

The PHY's views are written by the project and committed in
``views/link_phy``. They are the LEF (``link_phy.lef``), Liberty for
SS, TT and FF (``link_phy_ss.lib``, ``link_phy_tt.lib``,
``link_phy_ff.lib``) and a Verilog stub with ports only
(``link_phy.v``). Their size and timing are taken from the PHY team's
interface figures in the requirements (section "Interfaces"): an outline
of 60 x 110 um, a clock-to-output of 380 ps at most at SS and 70 ps at
least at FF, and an internal insertion of 150 ps. The PHY's 50 mW is
not in the views. The sign-off configuration and the IR estimate take it
from the same figures. The other figures in the views are the project's
own and stand until the PHY team confirms them. They are the pin
order and layers on the east edge, the M7 supply straps, the pin
capacitances (2.0 fF on ``clk``, 1.2 fF on ``cfg``), the largest output
load of 46.08 fF with the SS arc rising to 570 ps there, the output
transitions, the leakage, and the assumption that the PHY takes its
``cfg`` pins through its own synchronizers or accepts a change at any
time (section 6).

Each SDC is written by the timer from the project's mode constraints
on the final netlist and stands alone. Read alone on the hand-off
netlist, it times the same paths as the project's constraints. The
timing models are meant to be used under the SDC's 5% cell derates.
At the east, APB and scan ports the top's models match flat timing
within 3.0 ps at every input and output (``make check-liberty``, record
"Release 1.0.4"). The model writer times an output by its last cell's
table and leaves out the wire between that cell and the pin, so every
output of the top is
driven by a port buffer of its own (``BUFx4_ASAP7_75t_L``), which repair
may not resize and which stays within 1.6 um of its pin, the ends of the
top's own scan chains included (record "Top output port buffers against
the timing model"). A top that drives its outputs over a long wire
would need flat timing there.

The partition budgets (section 7) and their flat timing reports come
with the views. The manifest (``manifest.sha256``) lists every file
with its SHA-256 digest, and the index (``index.rst``) names each file
with its content, the database and stage that it came from, the commit
and the sign-off run that judged it. ``make handoff`` reads both levels'
sign-off reports and stops unless both verdicts are SIGNOFF PASS with
no check left out and every copied file that a report lists as an input
has the checksum that the report gives. The index lists both verdicts.

8.2 Estimates
-------------

All 44 SRAMs are the kit's fake macros (``fakeram_256x64``,
``fakeregfile_128x64`` and ``fakeram7_64x256``). Each has one typical
Liberty, which is used at both SS and FF with a derate of 10% (0.90
early, 1.10 late). The figures below rest on these models and are
therefore estimates:

- setup and hold of every path into and out of an SRAM at SS and FF, in
  the partition's sign-off, the flat timing and the partition's timing
  models written from them
- the hold repair in front of the SRAM inputs, which is sized by the
  typical hold
- the SRAM power in the IR analysis, which takes 3 mW for each SRAM
- the partition's 90.7 mW of workload power, which the top's IR
  estimate draws for each partition
- the IR figures of both levels, including those at the PHY's supply
  pins

The GDS of both levels holds the SRAMs as their LEF views, because the
fake macros have no layout. Two further assumptions hold for every figure.
All timing uses one RC corner (section 8.1), and every PHY figure rests
on the views of section 8.1 rather than on models from the PHY team.

8.3 Scope of the sign-off checks
--------------------------------

The sign-off command judges the layouts and netlists within the scope
below.

- DRC runs the kit's deck on a fifth of the die's 10 um windows, drawn
  by the command (69 of 342 for the partition and 359 of 1,794 for the
  top). Nine different draws of the partition and six of the top found
  no marker on the release layouts (records "DRC on further window
  draws" and "DRC of the release 1.0.3 layouts on more draws"). The
  draws may overlap, and the windows of no draw were not judged. Markers in
  the rules that stock blocks also break are counted but not judged.
- LVS traces the GDS's metal and vias to every pin, supplies included,
  and holds each cell's layout to its library's. No device is
  extracted, because the kit has no LVS deck. At the top the partitions
  are traced to their pins, and their inside is judged by their own run.
- The antenna check does not apply, because the kit has no antenna
  rules.
- The equivalence checks compare each final netlist with its synthesis
  netlist and with its RTL, with the scan enable low. All are
  proved except 126 of the partition's 39,785 compare points against
  its RTL (the registers ``s3_total`` of the lane array), which rest on
  64 random runs of 20,000 cycles. The project's equivalence checker
  proves the partition's final netlist equal to its RTL in full
  (``make equiv-final``, record "Equivalence proof of the routed
  partition"). The scan chains are checked by a shift through every
  chain (``make scan-shift``).
- The SRAMs and the PHY are black boxes in the GDS of both levels, and
  only their pins and the spacing to their metal are checked.

9 Test
======

Scan is full and mux-based. The block has 36 chains, from
``scan_in[i]`` to ``scan_out[i]`` on the south edge below the PHY.
Shift runs at 10 ns on both clocks with ``scan_en`` at 1, and the shift
constraints give the scan ports 3 ns in and out. The chains of the
final layout are listed below.

===========  ========================  ============  ==============
Chains       Registers                 Clock         Flip-flops
===========  ========================  ============  ==============
0 to 31      eight in each partition   ``core_clk``  1,554 to 1,555
32 to 34     top level                 ``core_clk``  1,854 to 1,855
35           top level                 ``apb_pclk``  160
===========  ========================  ============  ==============

While ``scan_en`` is 1 the PHY's configuration pins are held at 0, and
the functional outputs show chain contents. After a shift both
``core_rst_n`` and ``apb_presetn`` must be applied before the block is
used again.
