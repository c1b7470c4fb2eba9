.. ---------------------------------------------------------------------------
.. ci_groups_1.rst  Continuous integration in three groups side by side
.. ---------------------------------------------------------------------------

===================================================
Continuous integration in three groups side by side
===================================================

Continuous integration must end within about 20 minutes. The run of
commit ``0341c2f`` took 1,262 s on this machine (record "Sign-off of
both levels from an empty build folder, fifth run", section 7), and
continuous integration reported 1,386 s for the same steps. The timeline of the run on this
machine, read from the modification times of its build folder, shows
where the time went:

===========================================  ====================  ========
Step                                         Time                  Length
===========================================  ====================  ========
partition: lock, design, bench, coverage,    09:00:49 to 09:10:32  9.7 min
mutants
top: lock, design, bench, coverage           09:10:34 to 09:15:53  5.3 min
partition placement, equivalence             09:15:53 to 09:17:21  1.5 min
early checks of both levels                  09:17:22 to 09:21:12  3.8 min
floorplan, size, latency and window checks   09:21:12 to 09:21:47  0.6 min
top's mutant check, beside all of the above  09:00:52 to 09:18:58  18.1 min
===========================================  ====================  ========

The steps ran in series beside the top's mutant check and ended last.
The mutant check itself reads the RTL (1.2 min), writes the mutated
netlist (3 min), builds the mutant bench with four compile jobs
(7.2 min) and then runs the bench for each mutant with the sign-off
command's parallel jobs.

Change
======

``make ci`` now runs three groups at once, each with its own log, and
fails if any group fails:

==================  =========================================================================
Group               Steps
==================  =========================================================================
``ci-group-part``   model tests; the partition's lock, design, bench, coverage and mutant
                    checks; the latency and window checks and their bad inputs
``ci-group-top``    the top's lock, design, bench and coverage checks; the partition's
                    placement and equivalence; the early checks of both levels; the floorplan
                    and size checks' bad inputs
``ci-mutants-top``  the top's mutant check, in a folder of its own
==================  =========================================================================

The first two groups give each sign-off command 5 jobs. The top's mutant
check gets 12, because its simulations start when the other two groups
have ended. The design, the bench, the checks and their limits are
unchanged: only the order and the parallel jobs differ.

Runs
====

Each run started from a fresh clone with an empty build folder and an
empty home folder, with no other job on the machine (15 cores,
47 GB).

=====================  ===============================  ====================  ===============  ========
Run                    Commit                           Time                  Mutants, top     Total
=====================  ===============================  ====================  ===============  ========
steps in series        ``0341c2f``                      09:00:45 to 09:21:47  1,092 s, 6 jobs  1,262 s
three groups, 5 jobs   ``ece904d``                      10:42:41 to 11:02:53  1,208 s, 5 jobs  1,212 s
three groups, 12 jobs  ``ece904d`` with the 12 jobs of  11:33:49 to 11:50:15  982 s, 12 jobs   986 s
                       ``48239c6``
three groups, 12 jobs  ``215ffb6``, which adds this     14:02:07 to 14:15:15  785 s, 12 jobs   788 s
                       record
three groups, 12 jobs  ``dc2c51d``, release 1.0.2       17:22:35 to 17:39:06  986 s, 12 jobs   991 s
three groups, 12 jobs  ``ad21ba1``                      18:02:32 to 18:18:10  934 s, 12 jobs   938 s
three groups, 12 jobs  ``3b158c4``, release 1.0.3       22:13:53 to 22:29:24  927 s, 12 jobs   931 s
three groups, 12 jobs  ``cd74eec``                      23:36:44 to 23:52:30  942 s, 12 jobs   946 s
three groups, 12 jobs  ``ef26efa``, new machine         12:25:50 to 12:41:54  960 s, 12 jobs   964 s
three groups, 12 jobs  ``79ca5cd``, release 1.0.4       14:50:24 to 15:04:51  863 s, 12 jobs   867 s
=====================  ===============================  ====================  ===============  ========

With 5 jobs the first two groups ended after about 12 minutes, and the
top's mutant check then ran its simulations with 5 jobs on the idle
machine for another 8 minutes. With 12 jobs its simulations took
11:45:03 to 11:49:10, about 4 minutes, and the first two groups ended
at 11:45:20 and 11:45:57. Every check passed in the first three runs, with
the same survivors as the sign-off runs (partition 96, 105 and 107, and
top 14, 23, 28 and 98). The partition's mutant check took 652 s and the
top's 982 s in the third run::

    PASS  mutants      2 of 2 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 982 s

The fourth run, at the commit that adds this record, passed in 788 s
and printed each group's exit status::

    groups:  ci-group-part exit 0;  ci-group-top exit 0;  ci-mutants-top exit 0;

Every step of it was shorter than in the third run, on the same machine
with no other job: the top's mutant bench was built in 5.2 minutes
(7.2 before), and the partition's mutant check took 516 s (652 before).
Besides documents, the fourth run's commit differs from the third
run's only in the ``ci`` recipe of ``48239c6``, which prints each
group's exit status and does not change what runs. Runs on this machine
therefore vary by about a fifth, and the CI figure is given as a range.

The fifth run, at the commit of release 1.0.2, passed in 991 s. Its
``.ci/run`` installs numpy where ``python3`` lacks it, which this
machine did not need, and the top group checks the bad top floorplans.
Its groups ended at 17:34:33 (partition), 17:34:38
(top) and 17:39:02 (top mutants)::

    bad partition and top floorplans rejected on every expected rule
    groups:  ci-group-part exit 0;  ci-group-top exit 0;  ci-mutants-top exit 0;

The sixth run, at the commit that adds the final netlist's equivalence
proof to the own checks, passed in 938 s. That proof is not part of
CI, which proves the placed netlist instead.

The seventh run, at the commit of release 1.0.3, passed in 931 s with
the same survivors. The latency runs on the final netlists that this
release adds to the own checks need the layouts and are not part of
CI.
The eighth run, at the commit that adds the further DRC draws, passed
in 946 s.

The ninth run, at ``ef26efa`` on a new machine of the same size (15
cores, 47 GB), passed in 964 s, and the tenth, at the commit of release
1.0.4, in 867 s, both with the same survivors.

Failing input
=============

A group that fails must fail the whole run. ``make ci`` with a group
list of the model tests and a target that does not exist ended with
exit status 2::

    === no-such-target: exit 2
    groups:  model-test exit 0;  no-such-target exit 2;
    make: *** [Makefile:210: ci] Error 1

Not checked
===========

The times are from this machine. A host with fewer cores runs the three
groups with less room, and the 788 to 991 s may then grow by more than
the 10% seen before. The load average was read once, at 7.9, four
minutes into the second run, and not during the third or fourth. The
cause of the spread between the third and fourth runs was not found.
