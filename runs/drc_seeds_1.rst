.. ---------------------------------------------------------------------------
.. drc_seeds_1.rst  DRC of both levels on further window draws
.. ---------------------------------------------------------------------------

===============================
DRC on further window draws
===============================

1 Run
=====

The sign-off command's ``drc`` check runs the kit's deck on a fifth of
the die's 10 um windows: 69 of 342 for the partition and 359 of 1,794
for the top. A whole sign-off run uses the command's default draw, so
four fifths of each die had not been judged. Four further draws of the
partition and three of the top were run on the layouts of the fifth
clean run (record "Sign-off of both levels from an empty build folder,
fifth run"), with the command itself and nothing else, one draw at a
time on 6 jobs beside the release run::

    signoff run -j 6 signoff/swd_part.toml --only drc --seed N --out ...
    signoff run -j 6 signoff/swd_top.toml --only drc --seed N --out ...

Each run first holds the GDS to the database (``gds/wires`` and
``gds/cells``) and then runs the deck on its draw.

2 Results
=========

Every draw passed with no judged marker. The draws are listed below
with their times and the markers in the rules that stock blocks break
too, which the command counts and does not judge.

========  ====  ====================  =======  ======  ===================
Level     Seed  Time                  Windows  Judged  Stock-class markers
========  ====  ====================  =======  ======  ===================
swd_part  --    clean run 5           69       0       60,618
swd_part  2     15:34:37 to 15:44:30  69       0       61,022
swd_part  3     16:17:17 to 16:27:21  69       0       60,633
swd_part  4     16:27:23 to 16:36:11  69       0       63,829
swd_part  5     16:36:11 to 16:45:56  69       0       61,311
swd_top   --    clean run 5           359      0       384,364
swd_top   2     15:01:51 to 15:34:37  359      0       377,568
swd_top   3     15:44:30 to 16:17:17  359      0       384,725
swd_top   4     16:45:56 to 17:20:01  359      0       379,597
========  ====  ====================  =======  ======  ===================

One line of each level::

    PASS  drc          3 of 3 items passed, 592 s
          note: the deck ran on 69 of the die's 342 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 1964 s
          note: the deck ran on 359 of the die's 1794 windows; --seed draws others

The layouts of the release run (record "Release 1.0.2") are the same
as those judged here: their final DEF and netlist equal those of the
fifth clean run line for line, apart from date lines.

3 Not checked
=============

The draws may overlap, and the number of distinct windows that they
judged together was not counted, so no share of the die is claimed
beyond each draw's fifth. The windows of no draw were not judged. The
SRAMs and the PHY have no layout and are judged only by their pins and
the spacing to their metal.
