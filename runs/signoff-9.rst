signoff-9: the partition on the 171.504 um outline is signed off
==================================================================

Whole sign-off of ``ime_channel`` with ``--record`` at commit 5cf72a6, on the
layout of final-11: the outline of trial outline-1 (171.504 x 112.32 um, tree
built to 25 ps of skew) with the core's M5 straps moved by 3.024 um after the
IR failure of signoff-8. It ran 94 minutes at ``-j 6``, beside the top's
rebuilds.

::

    PASS  ir           2 of 2 items passed, 5028 s
    PASS  slack        90 of 90 items passed, 2753 s
    PASS  mutants      2 of 2 items passed, 5609 s
    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (final-9)
     - signoff-8 (final-10)
     - signoff-9 (final-11)
   * - verdict
     - PASS, 28 checks
     - FAIL on ir, 27 pass
     - PASS, 28 checks
   * - utilization (cells, taps and macros over the core)
     - 54.0%
     - 53.08%
     - 52.92%
   * - setup / hold, 90 items
     - +14.7 / +11.2 ps
     - +12.7 / +9.0 ps
     - +9.7 / +5.6 ps
   * - IR drop, VDD / VSS
     - 0.393% / 0.348%
     - 0.739% / 0.811%
     - 0.348% / 0.324%
   * - power
     - 50.84 mW
     - 50.92 mW
     - 50.94 mW

The worst drop now lies at a leaf clock buffer in the middle of the core
(``clkbuf_leaf_171_clk`` at 146.5, 24.8 um), no longer at the macro clock
buffers beside the staging macros. The bench figures are those of signoff-7:
the RTL, bench and models did not change.
