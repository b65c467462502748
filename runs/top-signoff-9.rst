top-signoff-9: the top on the new grid, and a partition GDS without a run
=========================================================================

Whole sign-off of ``ime_top`` with ``--record`` at commit f440719, on
top-eco-36 (M5 core straps at 2.7 um, M6 at 4.05 um, two ECO touch-ups) with
the partition of final-12. It ran about 90 minutes at ``-j 8``, beside CI run
ci-17 at the lowest priority for its first 30 minutes.

::

    PASS  slack        96 of 96 items passed, 426 s
    PASS  electrical   25 of 25 items passed, 426 s
    PASS  crossings    19 of 19 items passed, 438 s
    PASS  ir           2 of 2 items passed, 2209 s
    PASS  gatesim      24 of 24 items passed, 2430 s
    FAIL  clocks       40 of 44 items passed, 3561 s
            fail slew/func/TT: 64.279 ps (at most 60), u_spine.gen_station[0].u_station.record_line[14]$_DFFE_PP_/CLK; 9 of 2967 pins over
    PASS  exceptions   3 of 3 items passed, 3562 s
    OPEN  mutants      1 of 2 items passed, 3866 s
    OPEN  drc          3 of 4 items passed, 5140 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ime_channel: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL ime_top (not signed off): 25 passed; failed: clocks, levels; open: mutants, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-8 (top-eco-26)
     - top-signoff-9 (top-eco-36)
   * - setup / hold slack
     - 0.0 / +8.3 ps
     - 0.0 / +0.8 ps
   * - IR drop, VDD / VSS
     - 1.808% / 1.985%
     - 0.34% / 0.40%
   * - top cells, routed
     - 43,331
     - 43,977 (21,129 hold buffers)
   * - wire length
     - 348,242 um
     - 365,659 um
   * - clock slew, worst
     - under 60 ps
     - 64.3 ps at TT
   * - drc markers (tool row)
     - 10,005
     - 10,089

``ir`` now passes, and the pending row of the VSS drop was removed before
the run. ``exceptions`` passes, which confirms the mend of the two
``scan_out`` false paths that top-signoff-8 failed.

Two checks failed:

* ``clocks``: nine clock pins of station 0's record and lane registers, on
  one leaf (``clknet_leaf_11_clock_trunkwww_delay3_clk``, a ``BUFx4`` at
  x = 41 um driving sinks at x = 66 to 70 um), see 62 to 64 ps of slew at TT
  against 60 ps. The same pins read 45 ps on the ECO's first pass and 64 ps
  after its first touch-up (the touch-ups' own sign-off runs): the touch-up
  sent the leaf's net to the router again, which took it along M4 in jogs
  through the crowded band (47 um against 43 um before, on lower layers).
  The leaf, its driver and its sinks were the same before and after. The
  touch-ups now keep the clock nets' cells in place and unchanged, so that
  no clock net is routed again (run top-eco-37).
* ``levels``: the partition's GDS in the build is not the one that
  signoff-11 judged. Its DEF and netlist hash as signoff-11 read them, but
  its GDS does not (``07086cc5`` then, ``b1f9f590`` now). The GDS was
  written again after signoff-11 from the same DEF; the two files were not
  compared shape by shape. A whole run of the partition on this GDS is
  signoff-12.

``mutants`` and ``drc`` stay open on their pending rows, as before.
