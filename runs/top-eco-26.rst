top-eco-23 to top-eco-26: the top of the repairs
==================================================

top-eco-23 carried the mends that top-eco-22 called for (91d6882). Its ECO
gave 15 ``reg_clk`` register leaves delay buffers, and the sign-off's slack
(96 of 96) and electrical checks passed, but crossings failed: chain 10's
head half of ``reg_clk`` flops was three synchronizer stages, which the end
settling cannot reorder, so the run ended on
``u_csr_if.u_sync_to_reg.first_stage[1]`` at the partition's entry latch.
Moving such a half to the tail (top-eco-24) took the chain's hop to
partition 5 onto ``clk``: setup -213.5 ps at SS from the entry latch to the
partition's ``scan_in[0]``, since that hop needs ``reg_clk``'s period. The
stitch now gives such a head half the tail's first flop that is not a
synchronizer stage (1d1bd66).

top-eco-25, with that stitch and the one-pass ECO, missed setup by 0.7 ps on
seven handshake inputs and had two pins over the slew limit (0.379 ns) once
extracted (run ``top7``). The ECO's first pass sees its own new wires by
estimate alone, so ``make eco-ime_top`` now has the sign-off extract the
first pass's layout and runs the ECO script again on it as a touch-up
(c5a6a5f, 9a8d817): no station balancing or window swaps, no design repair
margin and a 5 ps setup margin. It repaired 10 slew violations and 65 setup
ends, inserted 20 hold buffers and rerouted 475 nets, and detailed routing
closed with no violation. That layout is top-eco-26.

Sign-off ``--only slack,electrical,crossings`` on top-eco-26 (run ``top8``):
slack 96 of 96 (setup 0.0 ps where a scan lockup latch borrows time, hold
+8.3 ps), electrical 25 of 25, crossings 19 of 19. The project's checks, with
the parasitics of ``top8`` and of the partition's ``ch1``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - top-eco-22
     - top-eco-26
   * - skew, top ``clk``, SS / FF
     - 73.9 / 51.1 ps
     - 71.2 / 42.0 ps
   * - skew, ``reg_clk``, SS / FF
     - 164.9 (fails) / 72.7 ps
     - 43.0 / 27.1 ps
   * - skew, ``tck``, SS / FF
     - 3.7 / 2.6 ps
     - 4.1 / 2.3 ps
   * - skew across the hierarchy, SS / FF
     - 73.9 / 64.8 ps
     - 71.2 / 61.8 ps
   * - flat timing
     - 7 of 8
     - 8 of 8 (setup 0.0 ps, hold +8.3 ps at FF)
   * - scan
     - fails on the dumps after two keys
     - passes: 16 chains of up to 4,727 flops, every chain clean with the
       clocks together and with either 2 ns late
   * - reset, MBIST
     - pass
     - pass, MBIST done and passed after 12,040 core cycles
   * - SLVT share
     - 15.8%
     - 17.1%

The top's core clock at SS now spreads from a register of station 0 at
1,140.5 ps to a record register of station 6 at 1,211.7 ps, 71 ps against
26 ps on top-eco-14: the stations carry 35 more registers each, and the
balancing aligns the stations' means, not their spread. It is within the
100 ps budget and was not traced further. ``reg_clk`` now runs from 1,215.3
to 1,258.2 ps at SS, its registers lifted by the new ECO step.
