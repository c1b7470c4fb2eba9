.. ---------------------------------------------------------------------------
.. equiv_final_1.rst  Equivalence proof of the routed partition
.. ---------------------------------------------------------------------------

=========================================
Equivalence proof of the routed partition
=========================================

1 Cause
=======

The sign-off command's ``rtl`` check compares the partition's final
netlist with its RTL and is not a full proof there. Its note in the
release run (record "Release 1.0.2") reads::

    not a full proof: 126 of 39785 compare points rest on 20000 random cycles
    (u_engine.u_array.s3_total[100], u_engine.u_array.s3_total[101], ... and 123 more)

The 126 points are the ``s3_total`` registers of the lane array, and
the 64 random runs found no difference at them. Until now the
equivalence checker had proved only the placed netlist of the CI flow
equal to the RTL.

2 Fix
=====

``make equiv-final`` runs the same equivalence job on the routed
netlist (``6_final.v``), with ``scan_en`` held at 0 and ``scan_out``
taken off both sides as in CI. The checker drops the filler, tap and
decap cells, which have no function. It joined the own checks after
the release, and was run once on the release layouts in the build
folder of the release run, from 17:53 to 17:54 (about one minute on 8
threads). The checker found the two netlists equivalent, with every
register free to pair with any other and the reference free to start
in any state, and dropped 101,853 cells of the routed netlist. That is
exactly its count of filler, tap and decap cells. The checker's own
lines are quoted in the tool list (document "Tools", section 5).

``make equiv-final-bad`` turns the buffer that drives ``cor_valid`` in
a copy of the netlist into an inverter. The checker then reports a
difference at the output ``cor_valid`` and finds the netlists not
equivalent, and the target passes only on that verdict.

3 Before and after
==================

The state of the partition's RTL comparison is compared below.

==============================  ======================================  ===================================
Comparison                      Before                                  After
==============================  ======================================  ===================================
final netlist against RTL       proved but for 126 of 39,785 points,    proved in full by the equivalence
                                those on 64 random runs                 checker, scan enable low
placed netlist against RTL      proved in CI                            proved in CI
==============================  ======================================  ===================================

4 Not checked
=============

The proof holds ``scan_en`` at 0, so shift mode is covered by the scan
shift simulation, not by the proof. The checker lets the reference
power up in any state and leaves registers unpaired, so it shows equal
behaviour from every state that the reference reaches, not a
register-by-register match. The top's final netlist was not given to
the checker, because the sign-off command proves the top's comparison
in full. ``make signoff`` has not yet been run from a clean checkout
with this check among the own checks.
