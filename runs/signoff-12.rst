signoff-12: the partition on its GDS as built now
=================================================

Whole sign-off of ``ime_channel`` with ``--record`` at commit 1e88da0 (the
partition's inputs are those of signoff-11), at ``-j 4``, about 90 minutes
beside the top's ECO and partial runs. The top's ``levels`` check of
top-signoff-9 had failed because the partition's GDS in the build was not
the one that signoff-11 judged (``07086cc5`` then, ``b1f9f590`` now), while
its DEF and netlist hashed as before.

::

    PASS  slack        90 of 90 items passed, 3348 s
    PASS  ir           2 of 2 items passed, 4521 s
    PASS  drc          3 of 3 items passed, 4653 s
    PASS  gatesim      20 of 20 items passed, 4742 s
    PASS  mutants      2 of 2 items passed, 5101 s
    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff-11's: setup +17.9 ps, hold +8.6 ps, IR drop
0.30% on VDD and 0.31% on VSS, power 50.60 mW, 99.71% of lines, mutants
27 of 30 and 15 of 20 in control logic. No whole top run has read it yet.
