drc-draws-1: the sign-off's drc on other draws of windows
=========================================================

The sign-off's ``drc`` runs the flow's KLayout deck on a draw of the die's
10 um windows, 36 of them or a fifth, whichever is more: 44 of the
partition's 216 windows in signoff-9, and 385 of the top's 1,924 in
top-signoff-6. ``--seed`` draws others. To see more of each layout, the
check alone was run again with other seeds, on the same layouts (partition
final-11, top top-eco-14), each with its own ``--out``:

::

    signoff run signoff/ime_channel.toml --only drc --seed N -j 7 --out build/signoff-only/ime_channel-drc-seedN
    signoff run signoff/ime_top.toml --only drc --seed 2 -j 7 --out build/signoff-only/ime_top-drc-seed2

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Result
   * - ``ime_channel``
     - seeds 2 to 13, 44 windows each, 8 to 11 minutes each
     - every run PASS, no marker in a judged rule (18,015 to 19,877
       markers in the 13 rules that stock blocks break too, not judged)
   * - ``ime_top``
     - seed 2, 385 windows, 89 minutes
     - OPEN on the pending row: 6,791 M4.W.3 markers and no other judged
       rule; ``make check-drc-nested-ime_top
       TOP_SIGNOFF_DIR=build/signoff-only/ime_top-drc-seed2`` finds all 6,791
       inside the nested memory macros' M4 pins and passes, and fails with
       one marker moved 60 um east

Which windows a draw took was read from each run's window GDS: the median
centre of the layers whose extent is under two windows, on a grid of 18 by
12 windows for the partition and 148 by 13 for the top (216 and 1,924, the
counts that the sign-off gives). Each draw maps to as many distinct windows
as it ran. Together with signoff-9's draw, the thirteen partition draws
reach 167 of its 216 windows; the top's two draws reach 554 of 1,924, since
they share 216 windows. The rest of each die was not checked by the deck.
The top's windows over a partition check that partition's GDS as merged at
the top, apart from its memory macros, which the top leaves empty.
