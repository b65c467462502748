drc-draws-2: one more draw of the top's windows
===============================================

The sign-off's drc alone on top-eco-14 with ``--seed 3`` (385 of the 1,924
windows), beside other runs at ``-j 4``, in 167 minutes:

::

    signoff run signoff/ime_top.toml --only drc --seed 3 -j 4 --out build/signoff-only/ime_top-drc-seed3

    OPEN  drc          3 of 4 items passed, 10002 s
            fail rule/M4.W.3: 6600 of 'M4 vertical width may not be an even integer multiple of its minimum width'

No other judged rule has a marker. ``make check-drc-nested-ime_top
TOP_SIGNOFF_DIR=build/signoff-only/ime_top-drc-seed3`` finds all 6,600
markers inside the nested memory macros' M4 pins and passes, and fails with
one marker moved 60 um east. Read as in drc-draws-1, the three draws of the
top (the default seed, 2 and 3) reach 670 of its 1,924 windows. The other
1,254 were not checked by the deck.
