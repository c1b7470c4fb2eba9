.. ---------------------------------------------------------------------------
.. release_1.rst  Release 1.0 run and hand-off
.. ---------------------------------------------------------------------------

===========
Release 1.0
===========

1 Run
=====

Release 1.0 is commit ``16593a2``. Between the clean sign-off run
(commit ``a5d3946``, run record "Sign-off of both levels from an empty
build folder") and the release, no file that a level's build reads
changed. The commits in between changed the hand-off target, the own
checks, the documents and the run records. The release was therefore
run in the checkout of the clean run, brought to ``16593a2`` with no
local change, on the build folder of that run:

- ``make part top`` printed "inputs unchanged" for every stage from
  synthesis to the top's GDS at both levels, so the clean run's
  SIGNOFF PASS at ``swd_part`` and ``swd_top`` stands for the release.
  The top's views stage, which ``make signoff`` does not need, was
  built here for the first time in this build folder.
- ``make -k own-checks handoff`` ran every own check and built the
  hand-off.
- Every ``-bad`` target ran once.

The run started at 17:51:30 and ended at 17:59:30. The sign-off
command's release bars were not applied: ``signoff run --release``
fails on any open item, so it was not run while the items of
``signoff/pending`` stand.

2 Own checks
============

Every own check passed except the Liberty check, as listed below.

=========================  ======  ================================================================
Check                      Result  Figure
=========================  ======  ================================================================
Floorplan, both levels     pass    every rule, die 1.201 : 1, 175,733 and 32,567 um2
Scan shift                 pass    8 partition chains, 36 top chains
Four-state outputs         pass    RTL and synthesis netlists
Fixed latencies            pass    4 cycles at all four partitions in all 11 runs
PHY pin IR                 pass    VDD 5.82 mV (0.83%), VSS 9.56 mV (1.37%) of 0.70 V, limit 2%
SLVT share                 pass    25.5% of 394,587 cells
Flat timing                pass    func SS setup +39.6 ps, FF hold +7.8 ps; shift passes
PHY interface              pass    4 runs, receive setup +333.8 ps (SS), hold +43.9 ps (FF)
Size                       pass    94,418, 16,915 and 394,587 cells against the plan
Liberty against layout     fail    69 arcs beyond 8 ps at six top outputs, worst -158.4 ps
=========================  ======  ================================================================

The Liberty check printed these lines among others::

    FAIL  SS  sdc  scan_out[35] apb_pclk late rise  Liberty 374.3 ps, flat 532.6 ps, off by -158.4 ps (line 18534)
    FAIL  FF  sdc  scan_out[35] apb_pclk late rise  Liberty 184.0 ps, flat 324.3 ps, off by -140.3 ps (line 19078)
    FAIL  FF  mid  scan_out[33] core_clk late rise  Liberty 410.3 ps, flat 475.2 ps, off by -64.8 ps (line 19198)
    LIBERTY CHECK FAIL: 69 faults beyond 8 ps

The timing model writer times an output by its driver's own table and
leaves out the driver's other loads and its wire. The top's
``scan_out[32]`` to ``scan_out[35]`` are assigned straight from the last
flop of their chains in the netlist (``assign scan_out[35] = _05574_``),
because the chains are joined to them after the port buffers are
placed, so they share that flop's output with its internal fanout. The
fix is a buffer of its own on each of them, which changes the top's
layout and needs new sign-off runs. ``scan_out[6]`` and
``east_data[118]`` are driven by port buffers of their own
(``output2623``, ``output2482``) and are 8.4 and 8.6 ps off, just over
the tolerance; that cause was not traced. The item stays open in ``signoff/pending``
(``liberty_ports``), and the integration notes tell the reader to take
flat timing at these ports.

3 Bad inputs
============

Each own check was seen to fail on a bad input:

=========================  ==============================================================  ======
Check                      Bad input                                                       Caught
=========================  ==============================================================  ======
Floorplan                  the cases of ``tests/cases/floorplan_bad``                      yes
Size                       the cases of ``tests/cases/size_bad``                           yes
Four-state outputs         the core reset left high                                        yes
Fixed latencies            a limit of 2 cycles, at every partition                         yes
PHY interface              PHY data arcs of 1,300 ps at SS                                 yes
Liberty against layout     ``east_valid``'s late rise arc 200 ps faster                    yes
Scan shift                 one partition flop's scan enable tied low                       yes
PHY pin IR                 VDD 20 mV low at every terminal                                 yes
SLVT share                 every partition cell in SLVT                                    yes
Flat timing                a 700 ps core clock                                             yes
=========================  ==============================================================  ======

4 Hand-off
==========

``make handoff`` wrote 32 files and the manifest to ``build/handoff``.
The index names each file's database and stage, the commit
``16593a2`` and this sign-off run. Every file but the index and the
budget table, which name the commit, has the same checksum as in the
first hand-off (run record "First hand-off, partition budgets and
Liberty check"). The manifest is listed below, with each digest cut to
16 characters.

::

    beebfc17111dd52f  budgets/budgets_func_FF.txt
    1671aa2b66c980a4  budgets/budgets_func_FF_paths.rpt
    5f4583c3a5d84ca6  budgets/budgets_func_SS.txt
    cba851811bf6d3da  budgets/budgets_func_SS_paths.rpt
    2c5daf98aa545357  budgets/budgets_shift_FF.txt
    215273b2ba2db83c  budgets/budgets_shift_FF_paths.rpt
    858d695a6e035bd0  budgets/budgets_shift_SS.txt
    3e77743cf4e64fae  budgets/budgets_shift_SS_paths.rpt
    4c681a24bdba9125  budgets/swd_part_budgets.rst
    e159fa77cebea928  index.rst
    5190fa51c70c72c4  link_phy/link_phy.lef
    30e5e490b7a2dac0  link_phy/link_phy.v
    aa1223ad3b3dbb77  link_phy/link_phy_ff.lib
    5b9a87e999197d49  link_phy/link_phy_ss.lib
    f3593fa4a3e4bc54  link_phy/link_phy_tt.lib
    0956dfdadfe480aa  swd_part/swd_part.gds
    f5669f49571ea37c  swd_part/swd_part.lef
    3ad7d9d01cdaba4d  swd_part/swd_part.v
    1c0247fbb7985659  swd_part/swd_part_ff.lib
    5b02e37615ef010f  swd_part/swd_part_ff.spef
    07cb9c08c7de2bb5  swd_part/swd_part_func.sdc
    e9641dbc28bbca72  swd_part/swd_part_shift.sdc
    e5877399e28e02f9  swd_part/swd_part_ss.lib
    5b02e37615ef010f  swd_part/swd_part_ss.spef
    2dfaaced7cc83834  swd_top/swd_top.gds
    7c6276522bf69ba0  swd_top/swd_top.lef
    ed1c2fe8e4c96de6  swd_top/swd_top.v
    649b81fc1ef016e6  swd_top/swd_top_ff.lib
    434733507032cb1d  swd_top/swd_top_ff.spef
    aa778b76876c8662  swd_top/swd_top_func.sdc
    1111883841090efc  swd_top/swd_top_shift.sdc
    13552d9cdb7cc7bf  swd_top/swd_top_ss.lib
    434733507032cb1d  swd_top/swd_top_ss.spef

The SS and FF parasitics of a level are one extraction, because the
kit's rules hold one RC corner, so their digests match.

5 Correction
============

Section 1 says that no file that a level's build reads changed between
commit ``a5d3946`` and the release. Two files that the checks read did
change in that span. Commit ``95bb21a`` added five lines to the
datasheet's floorplan section (the partitions' origins on the macro
placer's grid and the channel width as laid out), which no build step
and no check reads. Commit ``f8e055a`` removed the CI-time item from
``signoff/pending``. The sign-off command reads that list only to decide between SIGNOFF
OPEN and SIGNOFF FAIL, so the clean run's SIGNOFF PASS at both levels
is not changed by it. No layout, limit or constraint changed.
