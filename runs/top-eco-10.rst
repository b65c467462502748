top-eco-10: the top on the signed-off partition of final-11
============================================================

The top was synthesized again against the views of final-11 (the partition
with its M5 straps moved), placed, routed and repaired by its ECO. Four
forms of the ECO were judged with ``signoff run --only slack,electrical`` and
the project's checks before the whole sign-off top-signoff-4 was started on
the last one.

reg_clk slew
------------

The first layout passed slack but failed electrical at SS:

::

    fail slew/func/SS: 2 pins over; worst clkbuf_4_0_0_reg_clk/A 0.3455 ns (at most 0.32),
      clkbuf_4_1_0_reg_clk/A 0.3364 ns (at most 0.32)

A ``BUFx4`` of the ``reg_clk`` tree drove 305 um of wire along the strip to
the two buffers below it (258 um in top-eco-9). Buffering the long clock
wires in the ECO (``repair_clock_nets -max_wire_length 150``, 11 buffers on
10 ``reg_clk`` nets) cured the slew, but the ECO's hold repair then judged
the new clock nets by estimate, and a scan path of the register port
(``u_csr_if.acc_wdata[27]`` to ``acc_wdata[20]/SI``) missed hold by 11.7 ps at
FF. The same command now runs after the tree is built
(``flow/ime_top/post_cts.tcl``, 12 buffers on 10 nets), so that the base
layout carries the buffers and the ECO sees them extracted. The ``clk``
trunk and its leaf trees were not touched.

Threshold swaps
---------------

The window swaps of top-eco-9 went to super-low twins. On this layout, with
the setup goal of the swaps raised to 45 ps to give flat timing room, 6,760
swaps took the top's SLVT share to 37.4% against 32%. The swaps now go to the
low-threshold twin (``BUFx2_ASAP7_75t_L`` took 21.0 ps at SS against 28.2 ps
for the regular one), which leaves the SLVT share at 21.2%. A further form
took out up to two hold buffers at ends with setup short of 45 ps and hold to
spare: 161 were removed, 14 hold ends then missed by up to 1.2 ps once
extracted, and the worst flat path was not among the ends it reached, so it
was taken back. The ECO of record repairs setup to 20 ps and swaps up to the
same goal:

::

    base layout: slack 96 of 96 (setup +0.7 ps, hold +1.7 ps)
    ECO: 180 setup ends (162 cells resized), 34 hold ends (327 hold buffers),
      877 swaps to the low threshold, 1,068 nets rerouted, 0 routing violations

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-9 (on final-10)
     - top-eco-10 (on final-11)
   * - sign-off slack, 96 items; electrical, 25 items
     - pass, hold +5.3 ps; pass
     - pass, hold +6.0 ps; pass
   * - flat timing, setup at SS / hold at FF
     - +4.4 / +10.4 ps
     - -24.7 / +9.8 ps, fails; against sign-off's budgets 0 / +6.4 ps
   * - skew across the hierarchy (SS / FF)
     - 67.7 / 64.7 ps
     - 102.9 / 83.7 ps, fails the 100 ps budget at SS
   * - top's own skew (SS / FF)
     - 51.3 / 28.4 ps
     - 92.6 / 52.4 ps
   * - partition's own skew (SS / FF)
     - 21.8 / 18.0 ps
     - 26.2 / 22.0 ps
   * - top SLVT share
     - 25.7%
     - 21.2% (8,840 of 41,734 cells)
   * - top cells of its own, hold buffers among them
     - 43,214, 22,579
     - 41,734, 21,507
   * - scan (16 chains), reset, MBIST on the routed netlists
     - pass
     - pass; chains up to 4,761 flops, MBIST 12,040 cycles

Two of the project's checks failed on this layout as they stood:

* Flat timing misses setup at SS by 24.7 ps, on
  ``host_req_addr[146]`` to ``gen_channel[4].u_channel/u_host_if.landed_data[154]``.
  The same end has +18.5 ps by the partition's view in sign-off, so flat
  timing reads this port path about 43 ps worse. Flat timing counts the port
  budget from the register nearest the mean arrival of all registers, here
  ``gen_channel[4].u_channel/u_host_if.u_req.store[0][97]`` at 1,112.5 ps,
  where sign-off counts from a register of the west block. The path carries
  ten hold buffers, now all of low or super-low threshold, and 28.5 ps of
  hold at FF by the view. A one-off flat run at SS, with this port's input
  delay taken from sign-off's reference register ``u_regs.err_count[219]``
  (1,074.7 ps) instead, gave +13.2 ps on the same path: 37.9 ps of the gap
  come from the reference and 5.3 ps from the partition's view. The flat
  check now reads the top's effective constraints from its last sign-off, so
  that its budgets count from the same reference registers, and it passes in
  every mode and corner on this layout (setup 0 ps at SS where the lockup
  latch ``scan_lockup_8_2`` borrows time, as in sign-off; hold +6.4 ps at FF),
  read against the constraints of the ``--only slack,electrical`` run on
  it. With one port's budget raised by 50 ps in those constraints it fails
  at -36.8 ps.
* The skew across the hierarchy is 102.9 ps at SS: the earliest clock pin is
  the lockup latch ``scan_lockup_15_2`` (1,043.6 ps), the latest a staging
  macro of partition 2 (1,146.5 ps). The partition's latest sink lies 313.2
  ps below its pin at SS, 13.3 ps deeper than in final-10.

The whole sign-off of this layout is top-signoff-4.
