top-eco-11: the top with no scan chain ending on a synchronizer
=================================================================

The whole sign-off top-signoff-4 of top-eco-10 failed crossings:

::

    fail synchroniser/u_csr_if.request_level: u_core_reset_sync.stages[1] to
      u_csr_if.u_sync_to_reg.first_stage[0]: stage 1 of 2 (u_csr_if.u_sync_to_reg.first_stage[0])
      must feed one flip-flop of its own clock and nothing else, and feeds scan_out[5],
      u_csr_if.u_sync_to_reg.sync_out[0]

Each chain takes a share of the west block's ``reg_clk`` flops and splits it
into a half ahead of its partition and a half at its end. Chain 5's end half
was the three first stages of ``u_csr_if.u_sync_to_reg``, and the stitch moves
an avoided flop away from a run's end only where the run holds another flop.
A first fix reordered the tail runs, which does nothing where a chain has
only one; the top built with it ended chain 5 on the same flop. The stitch
now puts an end half made only of first stages ahead of the partition
(``flow/ime_top/scan_stitch.tcl``, commit d2cb6ef), and no chain ends on a
synchronizer. Chain 5 has 137 top flops and three lockup latches in place of
four.

The top was built from placement in a separate checkout with the same
partition, since top-signoff-4 was reading the main build. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-10
     - top-eco-11
   * - crossings, 19 items
     - 18 pass (top-signoff-4)
     - 19 pass (``--only``)
   * - sign-off slack, 96 items; electrical, 25 items
     - pass, hold +6.0 ps; pass
     - pass, hold +5.0 ps; pass
   * - flat timing against sign-off's budgets, setup at SS / hold at FF
     - 0 / +6.4 ps
     - -6.1 / +9.8 ps, fails
   * - skew across the hierarchy (SS / FF)
     - 102.9 / 83.7 ps, fails
     - 115.1 / 88.9 ps, fails at SS
   * - top's own skew (SS / FF)
     - 92.6 / 52.4 ps
     - 74.0 / 40.9 ps
   * - top SLVT share
     - 21.2%
     - 25.3% (11,178 of 44,096 cells)
   * - ECO: swaps to the low threshold, nets rerouted
     - 877, 1,068
     - 1,002, 777
   * - scan (16 chains, up to 4,761 flops), reset, MBIST on routed netlists
     - pass
     - pass

The flat miss is on ``host_req_write[3]`` into channel 3's
``port_write_beat[1]``, a control input. The hierarchy skew's earliest pin
is again a scan lockup latch (``scan_lockup_11_2`` at 1,019.9 ps, the latest
a staging macro of partition 0 at 1,134.9 ps): the lockups' place on their
station's tree moves from build to build, and nothing holds them to the
station's mean. No whole sign-off of this layout was run.
