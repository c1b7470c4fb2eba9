.. ---------------------------------------------------------------------------
.. top_signoff_2.rst  Sign-off subsets of swd_top on the repaired placement
.. ---------------------------------------------------------------------------

=============================================
Sign-off subsets of swd_top, no whole run yet
=============================================

The top's 7_eco layout of commit ``0890889`` (place_repair_1.rst) had
two subset runs of the sign-off command, each in its own output folder,
beside the partition's whole runs. Neither is a sign-off; the top's
whole run, whose levels check reads the partition's passing run
(part_signoff_3.rst), has not been made.

``--only slack,electrical -j 2``::

    PASS  electrical   13 of 13 items passed, 221 s
    PASS  slack        36 of 36 items passed, 222 s
    figures: period_ns=1.111 setup_slack_ns=0.096997 hold_slack_ns=0.0108

``--only ir,lvs,routing,grid,equiv,drc -j 4``: equiv (6 of 6), grid
(7 of 7), routing (6 of 6), lvs (7 of 7) and ir (2 of 2) passed. The drc
check had not ended after about 90 minutes and was stopped at the end
of the session, so the top's DRC on this layout is not judged.

Not run on this layout: lock, design, bench, coverage, mutants,
gatesim, size, rtl, structure, crossings, placement, macros, power,
corners, parasitics, clocks, sdc, constrained, exceptions, levels.
