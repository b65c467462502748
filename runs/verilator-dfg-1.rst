verilator-dfg-1: why the sign-off's simulator held the partitions in reset in test mode
======================================================================================

Until commit 77cf2a5 the testbench drove ``test_mode`` by a continuous
assignment from a variable that the run's tasks set between clock edges.
Under Verilator the ``registers`` run then failed: while test mode was up
no channel answered a read (41 failed checks, the first "channel 0 not
drained after 1000 cycles" at 17,282 ns), and the reads were answered only
after ``test_mode`` fell. The four-state simulator passed the same run. The
testbench has driven the pin on the falling edge of ``clk`` since then, and
the cause was not known.

The probe rebuilt the bench in a scratch copy, with the continuous
assignment back and the sign-off's Verilator options, from commit a75ee69's
RTL, models and testbench:

.. list-table::
   :header-rows: 1

   * - Build
     - ``+test=registers``
   * - sign-off's options
     - BENCH FAIL on seeds 1 to 5, 41 checks
   * - sign-off's options and ``-fno-dfg``
     - BENCH PASS on seed 1
   * - four-state simulator
     - BENCH PASS on seed 1

The bypass cell of each core-domain reset synchronizer (``AO22x2``) gives
``rst_sync_n = test_mode & rst_async_n | ~test_mode & stages[1]``. Seventeen
synchronizers share the first term (the top's, the eight partitions' and
the eight spine stations'), and Verilator's data-flow optimisation keeps it
in one temporary. In the failing build that temporary is written only in the
time-zero settle code, so it stays 0, and every synchronized core reset is
low for as long as ``test_mode`` is high. The register domain's
synchronizer, alone on its term, is computed at run time and was right. In
the sign-off's build of the present testbench the same temporary is also
computed in the ``clk`` falling-edge process that drives ``test_mode``,
which is why the falling-edge drive hid the fault. A bench of two
synchronizers with the same cells did not fail, so no small reproduction
was found.

The four-state dump of partition 0 shows the intended sequence: the clear
starts as ``test_mode`` rises (16,259.14 ns), the clear counter runs for
eight cycles with the unit reset low, clear-done rises at 16,266.37 ns, and
the synchronized core reset stays high throughout.

The probe also noted two untimed effects of ``test_mode`` that belong to the
design, listed in the README: its fall releases asynchronous clears without
a synchronizer, and passes the bypass cell, which has no consensus term.
The Verilator waveform could not be dumped (the trace builds recorded no
signals), and ``+test=keys`` was run on seeds 1 and 2 only.
