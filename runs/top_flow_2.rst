.. ---------------------------------------------------------------------------
.. top_flow_2.rst  Top hold ECO and M9 straps
.. ---------------------------------------------------------------------------

=============================
Top hold ECO and M9 straps
=============================

The framer's new round numbering changed the top's netlist, and the
routed top then missed hold at FF by 4 ps on 30 paths from the framer's
``syn_data`` registers to the first inbound stations. The stations sit
at the far end of the spine and are clocked 46 ps after the framer. A
first sign-off subset run read the same miss (-3.4 ps, 30 of 12,042
endpoints).

Hold repair with a positive margin at global route pads many endpoints
that meet hold after routing, so the fix is a scripted stage on the
routed database (``flow/top/eco.tcl``). It reads the extracted
parasitics of each corner, locks the placed cells, repairs hold with a
4 ps margin, legalizes the new cells and reroutes incrementally. The
table gives the flow's figures (``make top``, 8 threads).

============  ==========  ==========  ========  ===========
Stage         Setup (SS)  Hold (FF)   Cells     Router DRC
============  ==========  ==========  ========  ===========
6_final       +100.2 ps   -4.0 ps     15,910    0
7_eco         +100.2 ps   +11.6 ps    16,472    0
============  ==========  ==========  ========  ===========

The ECO inserted 562 delay buffers, more than the 30 failing endpoints
need, because every endpoint within the 4 ps margin is padded.

The first whole sign-off run of the top then failed DRC on rule M9.W.5
(M9 at most 2 um wide) at eight places on the 6.4 um M9 straps over the
PHY. All M9 straps are now 2 um wide at the same pitch, so every bump
still lands on a strap of its own rail. Sign-off's IR check passes at
1.35% of the supply, and the project's PHY pin script reads 1.35% (VDD)
and 1.04% (VSS) at the PHY's supply pins, against 0.98% and 0.59% with
the wide straps. The DRC of the changed grid is judged in the next
whole run.

The top also writes its abstract LEF and one Liberty view a corner now,
each in a session of its own, for the hand-off.
