.. ---------------------------------------------------------------------------
.. drc_seeds_2.rst  DRC of the release 1.0.3 layouts on further draws
.. ---------------------------------------------------------------------------

==============================================
DRC of the release 1.0.3 layouts on more draws
==============================================

1 Run
=====

The sign-off command's ``drc`` check runs the kit's deck on a fifth of
the die's 10 um windows, drawn by the command. The release run (record
"Release 1.0.3") judged the default draw of each level. Eight further
draws of the partition (seeds 2 to 9) and two of the top (seeds 5 and
6) were run on the same layouts afterwards, with the command itself and
nothing else::

    signoff run -j 3 signoff/swd_part.toml --only drc --seed N --out ...
    signoff run -j 7 signoff/swd_top.toml --only drc --seed N --out ...

The partition's draws ran four at a time on 3 jobs each, and the top's
two side by side on 7 jobs each, with no other run on the machine.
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
swd_part  --    release run           69       0       60,618
swd_part  2     22:31:17 to 22:47:54  69       0       61,022
swd_part  3     22:31:17 to 22:47:32  69       0       60,633
swd_part  4     22:31:17 to 22:48:02  69       0       63,829
swd_part  5     22:31:17 to 22:47:49  69       0       61,311
swd_part  6     22:48:02 to 23:02:43  69       0       59,565
swd_part  7     22:48:02 to 23:03:12  69       0       61,708
swd_part  8     22:48:02 to 23:03:30  69       0       61,573
swd_part  9     22:48:02 to 23:03:01  69       0       61,233
swd_top   --    release run           359      0       384,364
swd_top   5     23:04:03 to 23:31:48  359      0       385,189
swd_top   6     23:04:03 to 23:32:01  359      0       383,422
========  ====  ====================  =======  ======  ===================

Seeds 2 to 5 of the partition gave the same marker counts as in the
record "DRC on further window draws", whose layouts equal these line
for line, so the command draws the same windows for a seed on the same
layout. With seeds 2 to 4 of the top from that record, nine different
draws of the partition (the default and seeds 2 to 9) and six of the
top (the default and seeds 2 to 6) have passed on these layouts.

One line of each level::

    PASS  drc          3 of 3 items passed, 995 s
          note: the deck ran on 69 of the die's 342 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 1664 s
          note: the deck ran on 359 of the die's 1794 windows; --seed draws others

3 Not checked
=============

The draws may overlap, and the number of distinct windows that they
judged together was not counted, so no share of the die is claimed
beyond each draw's fifth. The windows of no draw were not judged. The
SRAMs and the PHY have no layout and are judged only by their pins and
the spacing to their metal.
