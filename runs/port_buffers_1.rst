.. ---------------------------------------------------------------------------
.. port_buffers_1.rst  Top output port buffers against the timing model
.. ---------------------------------------------------------------------------

==================================================
Top output port buffers against the timing model
==================================================

1 Fault
=======

The release run ("Release 1.0") found the top's Liberty six outputs
faster than flat timing beyond the 8 ps tolerance of ``make
check-liberty``, by up to 158.4 ps at ``scan_out[35]``. The flat paths
of the release layouts were read in a timer session of their own, at
SS, on the same netlists and parasitics as the check:

::

    load_slew3211/Y (BUFx4_ASAP7_75t_R)    40.1 fF  174.3 ps slew   85.8 ps   434.2
    scan_out[35] (out)                             321.3 ps slew   98.4 ps   532.6
    output2482/Y (HB1xp67_ASAP7_75t_R)      5.9 fF  136.6 ps slew   87.7 ps   810.6
    east_data[118] (out)                           136.6 ps slew    1.5 ps   812.1

The model writer times an output by its last cell's table at the port's
load and leaves out the wire between that cell and the pin, with its
capacitance. The error therefore grows with that wire and with the
weakness of the cell:

- The top's four chains (``scan_out[32]`` to ``scan_out[35]``) are
  stitched after the clock tree, when the port buffers have long been
  placed, and their ends were joined straight to the port. At
  ``scan_out[35]`` a repair buffer next to the last flop drove 35 fF of
  wire to the pin.
- The top's placement stage called ``buffer_ports`` without a cell, so
  every output took the smallest buffer, ``HB1xp67``. At
  ``east_data[118]`` it drove 0.9 fF of wire over 7.4 um.

2 Runs
======

Each run rebuilt the top from its placement stage (the first from the
floorplan, whose settings changed) in a copy of the release build
folder, with the partition unchanged. The figures are the top flow's
report after its hold ECO, the Liberty check on the new views, and the
sign-off command's ``slack``, ``electrical``, ``timing`` (and in the
third run ``placement``) checks with ``--only`` and an output folder
of their own.

1. Every output takes a ``BUFx4_ASAP7_75t_L`` from ``buffer_ports``,
   and each chain end gets one of its own at its pin, made in the
   stitching script. Setup repair sized all the port buffers of
   paths that met down to ``HB1xp67`` again (1,232 cells sized down),
   so nothing was gained. Flow: setup +109.8 ps at SS, hold
   +11.3 ps at FF.
2. As 1, and the port buffers are marked so that repair may not
   resize them. All 203 output drivers stayed ``BUFx4``. The Liberty
   check passed, its largest difference -7.8 ps at ``scan_out[5]``
   early rise. There the port buffer drove 4.5 fF of wire over 42.8 um:
   the tree stage's hold buffers had pushed the scan outputs' port
   buffers from within 1.6 um of their pins at placement to up to
   42.8 um. Flow: setup +88.7 ps, hold +11.4 ps. Sign-off slack:
   setup +133.9 ps, hold +10.8 ps.
3. As 2, and the port buffers are locked once legal, the chain ends'
   right after stitching. No output driver lies more than 1.6 um from
   its pin. Flow: setup +95.9 ps, hold +11.0 ps, 16,809 cells, SLVT
   1.4%. Liberty check (``make check-liberty``)::

       SS  sdc  1170 arcs compared
           setup  largest difference   +1.3 ps at scan_in[16] core_clk setup rise (Liberty -78.4, flat -79.7)
           late   largest difference   +1.8 ps at scan_out[18] core_clk late fall (Liberty 889.1, flat 887.2)
       SS  mid  1170 arcs compared
           setup  largest difference   -2.9 ps at scan_in[33] core_clk setup rise (Liberty -216.5, flat -213.5)
       FF  mid  1170 arcs compared
           setup  largest difference   -3.0 ps at scan_in[33] core_clk setup fall (Liberty -129.3, flat -126.3)
       LIBERTY CHECK PASS within 8 ps

   Sign-off command, ``--only slack,electrical,timing,placement``:
   9 checks passed, setup +141.6 ps, hold +10.3 ps. The scan shift
   check passed on all 36 chains (1,983 cycles).

Run 3 is the flow of commit ``1f716fa``. Its whole sign-off, from an
empty build folder, is the record "Sign-off of both levels from an
empty build folder, second run".
