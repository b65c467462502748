top-signoff-6: the top with its trunk trimmed and reg_clk's lockups lifted
==========================================================================

Whole sign-off of ``ime_top`` with ``--record`` at commit bb75699, on the
layout of top-eco-14 (``runs/top-eco-14.rst``) with the partition of final-11
(signed off in signoff-9). It ran 113 minutes at ``-j 8``, beside a
clean-clone CI run (ci-9).

::

    PASS  slack        96 of 96 items passed, 971 s
    PASS  lvs          7 of 7 items passed, 1398 s
    PASS  crossings    19 of 19 items passed, 2147 s
    PASS  power        5 of 5 items passed, 2818 s
    PASS  gatesim      24 of 24 items passed, 3214 s
    PASS  ir           2 of 2 items passed, 3336 s
            drop/VDD: 1.7156 % (at most 1.9), 12 mV at gen_channel[7].u_channel (1388.62, 61.955)
            drop/VSS: 1.7611 % (at most 1.9), 12.3 mV at clkbuf_leaf_9_clock_trunkeww_delay7_clk (759.753, 6.75)
    PASS  clocks       44 of 44 items passed, 4718 s
    OPEN  mutants      1 of 2 items passed, 4814 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    OPEN  drc          3 of 4 items passed, 6784 s
            fail rule/M4.W.3: 9699 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ime_top (not signed off): 27 passed; open: mutants, drc

No check failed. Besides those shown, lock, size, placement, structure,
design, equiv, grid, rtl, macros, parasitics, electrical (25 of 25), corners,
bench (17 of 17), coverage (99.71% of lines, 98.85% of branches), routing,
exceptions, constrained, sdc and goals passed. Slack passed in all 96 items
(setup +16.4 ps at SS into channel 7, hold +6.9 ps at FF); power is
413.50 mW (413.47 mW in top-signoff-5).

Sign-off's unjudged figure ``clock_skew_ns`` is 66.7 ps, against 124 ps in
top-signoff-5, where it was the spread of ``reg_clk``'s lockup latches at SS
(``runs/top-eco-14.rst``). The project's own checks on this layout, read with
the parasitics of its ``--only`` twin (``build/signoff-only/ime_top14``), all
pass: skew across the hierarchy 68.8 ps at SS and 66.7 ps at FF, the top's
``clk``, ``reg_clk`` and ``tck`` at 26.1, 48.9 and 7.2 ps at SS, flat timing
8 of 8, SLVT share 21.1%, scan shift through all 16 chains, reset from an
unknown state, and MBIST in 12,040 cycles on the routed netlists.

The two open checks stand on the rows of ``signoff/pending``:

* mutants: 25 of 30 on the all-modules draw against 85%, the same five
  survivors as in top-signoff-3 to top-signoff-5.
* drc: the tool row was tried again. The same 9,699 M4.W.3 markers as in
  top-signoff-5, on the M4 enclosures of the partitions' macro-grid vias over
  their memory macros, which the sign-off leaves empty in the top's merged
  GDS (the deck ran on 385 of the die's 1,924 windows). ``make
  check-drc-nested-ime_top`` on this run's markers finds all 9,699 inside the
  nested macros' M4 pins and passes; with one marker moved 60 um east it
  reports that marker outside them and fails.

The recorded figures are in ``runs/signoff.csv``.
