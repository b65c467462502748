top-signoff-7: the top signed again with the checked macro models and the new fault run
======================================================================================

Whole sign-off of ``ime_top`` with ``--record`` at commit 4ff804c, on the
same layout as top-signoff-6 (top-eco-14) with the partition of final-11
(signed off again in signoff-10). Since top-signoff-6 the macro models check
a fault's bit, value and row against the macro, and the MBIST run with a
stuck bit in channel 5's check-line data macro also couples row 100 to row
99 in channel 6's low staging macro. It ran 124 minutes at ``-j 8``, beside
a drc draw, CI and a layout trial.

::

    PASS  slack        96 of 96 items passed, 910 s
    PASS  bench        17 of 17 items passed, 2055 s
    PASS  gatesim      24 of 24 items passed, 3448 s
    OPEN  mutants      1 of 2 items passed, 5368 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    OPEN  drc          3 of 4 items passed, 7402 s
            fail rule/M4.W.3: 9699 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ime_top (not signed off): 27 passed; open: mutants, drc

No check failed, and the 27 that passed are those of top-signoff-6. Every
figure that the run recorded in ``runs/signoff.csv`` equals top-signoff-6's
(setup +16.4 ps, hold +6.9 ps, IR drop 1.716% / 1.761%, power 413.50 mW,
coverage 99.71% / 98.85%). The bench took 31.7 s for its twelve runs.

The two open checks stand on the rows of ``signoff/pending`` and were tried
again:

* mutants: 25 of 30 on the all-modules draw, the same five survivors. The
  control draw passed with 17 of 20 (at least 14). Of its three survivors,
  the port buffer's reset value of ``room`` and the cache's idle-state match
  on ``bytes_q`` change no output, as the RTL reads: no scheduler request
  can be pending in the first cycle after reset, and ``accept`` already
  needs the idle state.
  The third holds one bit of the sequencer's feed pointer
  (``feed_last[1]``), which changes only the order in which busy engine
  slots are fed. No test was written for it.
* drc: the same 9,699 M4.W.3 markers. ``make check-drc-nested-ime_top``
  finds all of them inside the nested macros' M4 pins and passes, and fails
  with one marker moved 60 um east.
