signoff-8: the partition on the 171.504 um outline fails IR drop
==================================================================

Whole sign-off of ``ime_channel`` with ``--record`` at commit bce58f7, on the
layout of final-10 (the outline of trial outline-1, its tree built to 25 ps
of skew). It ran 78 minutes at ``-j 6``.

::

    FAIL  ir           0 of 2 items passed, 4192 s
            fail drop/VDD: 0.73914 % (at most 0.5), 5.17 mV at clkbuf_macro_3 (160.758, 70.74)
            fail drop/VSS: 0.81129 % (at most 0.5), 5.68 mV at clkbuf_macro_2 (160.758, 109.89)
    SIGNOFF FAIL ime_channel (not signed off): 27 passed; failed: ir

The other 27 checks passed: slack 90 of 90 (+12.7 ps setup, +9.0 ps hold),
electrical, drc, lvs, equiv, rtl, crossings, bench, coverage, mutants,
gatesim and power (50.92 mW). The trial had judged only slack and
electrical, so the drop was first seen here.

Diagnosis
---------

Only 35 points of VDD and 33 of VSS drop more than 2.5 mV, all at the east
end of the rows beside the staging macros. The macro clock buffers
``clkbuf_macro_2`` and ``clkbuf_macro_3`` sit at the rows' east end, beside
the macros' clock pins. The core's M5 straps run at a 5.4 um pitch from the
core's west edge, and the staging macros moved east with the wider outline:

::

    168.48 um outline: rows end at 158.760, last M5 pair at 157.116 / 157.308,
                       clkbuf_macro_3 at x = 157.140
    171.504 um outline: rows end at 161.784, last M5 pair at 157.116 / 157.308,
                       clkbuf_macro_3 at x = 160.164

The buffers were fed along 3 to 4.5 um of M1 and M2 rail, 0.018 um wide.

Fix
---

The core grid's M5 offset moved by the 3.024 um that the macros moved, from
0.3 to 3.324 (``flow/ime_channel/pdn.tcl``), so that the last pair lies 2.5
um west of the macro column as before. On the west side the first pair east
of the data macro moves from 3.8 um to 1.4 um past the rows' start. The
partition is taken again from its floorplan; run final-11 and the next
whole sign-off give the result.
