top-signoff-8: the top of the repairs, and a denser core grid in trial
=======================================================================

Whole sign-off of ``ime_top`` with ``--record`` at commit 5be4bd2, on
top-eco-26 with the partition of final-12 (signoff-11). It ran 78 minutes at
``-j 8``, for part of that time beside CI at the lowest priority.

::

    PASS  slack        96 of 96 items passed, 315 s
    PASS  crossings    19 of 19 items passed, 328 s
    PASS  bench        17 of 17 items passed, 1654 s
    PASS  gatesim      24 of 24 items passed, 1984 s
    FAIL  ir           1 of 2 items passed, 2253 s
            fail drop/VSS: 1.9851 % (at most 1.9), 13.9 mV at clkbuf_leaf_2_clock_trunkewe_delay7_clk (935.415, 6.75)
    FAIL  exceptions   2 of 3 items passed, 3325 s
            fail paths: 2 of 26 exceptions match no path in any mode: set_false_path at constraints/ime_top/common.sdc:109, set_false_path at constraints/ime_top/common.sdc:110
    OPEN  mutants      1 of 2 items passed, 3394 s
    SIGNOFF FAIL ime_top (not signed off): 25 passed; failed: ir, exceptions; open: mutants, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-7 (top-eco-14)
     - top-signoff-8 (top-eco-26)
   * - setup / hold slack
     - +16.4 / +6.9 ps
     - 0.0 / +8.3 ps
   * - IR drop, VDD / VSS
     - 1.716% / 1.761%
     - 1.808% / 1.985%
   * - power at TT
     - 413.50 mW
     - 412.04 mW
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - lines / branches
     - 99.71% / 98.85%
     - 99.71% / 98.89%
   * - drc, M4.W.3 markers
     - 9,699
     - 10,005, all on nested macros' M4 pins

The IR drop peaks at the stations' clock leaves in the south band, about
30 um south of the nearest bump row, where each station now carries its
record register, the slot tag and the turn flag. In a trial build the top's
M5 and M6 core straps were set at 2.7 um in place of 5.4 um (top-eco-27):
the base layout, without the ECO, routed with no violation and the sign-off's
``ir`` alone read 0.420% on VDD and 0.430% on VSS. That layout had no ECO,
slack or whole run, so the pitch became a setting (``CORE_STRAP_PITCH``)
that still defaults to 5.4 um, and the miss stands in ``signoff/pending``.

The exceptions check found no path for the two false paths that paired each
``scan_out`` with its launching clock through the port; no chain ends on a
``clk`` run, so the first matches nothing at all. The shift mode now times
``scan_out`` from ``reg_clk``'s registers alone (690e9d4). Run ``top9``
checked that on the same layout: slack 96 of 96, exceptions 3 of 3, sdc,
constrained, clocks, crossings and electrical pass. The whole run was not
repeated. ``make check-drc-nested-ime_top`` on this run finds all 10,005
markers within the nested macros' M4 pins and fails with one moved.
