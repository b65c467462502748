top-eco-22: the partition's record held in the station
=========================================================

With each station holding its partition's record for the slot (0e1d19f) and
the ECO keeping the weak cells out of design and setup repair, the top's
base met setup within 8.3 ps and hold within 1.7 ps before the ECO, and the
ECO's layout passed the sign-off's slack (96 of 96, setup 0.0 ps where a
scan lockup latch borrows time, hold +8.0 ps) and electrical (25 of 25)
(run ``top4``). Crossings passed 19 of 19 once the entry that follows
``rst_n`` through the partition's timing model named every record register
(``record_*``) in place of ``lane_out_valid``.

The project's checks on this layout, with the parasitics of run ``top4`` and
of the partition's run ``ch1``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - skew, top ``clk`` / ``reg_clk`` / ``tck``, SS
     - 73.9 / **164.9** / 3.7 ps (FF 51.1 / 72.7 / 2.6 ps), budget 100 ps:
       fails on ``reg_clk`` at SS
   * - skew across the hierarchy, SS / FF
     - 73.9 / 64.8 ps, passes
   * - skew in the partition, SS / FF
     - 22.7 / 19.3 ps, passes
   * - flat timing
     - 7 of 8: hold -26.7 ps at FF in shift on ``scan_out[5]``, a chain
       ending on a ``reg_clk`` register timed from ``reg_clk``'s mean,
       which a far lockup latch sets late
   * - scan
     - every chain shifts clean with the clocks together and with either
       2 ns late; the two dumps after different keys differ in 40 bits
   * - reset, MBIST, SLVT
     - pass; MBIST done and passed after 12,040 core cycles; SLVT 15.8%

``reg_clk``'s earliest pin was a register of ``u_csr_if`` at 1,147.7 ps and
its latest the entry latch of chain 14 at 1,312.6 ps. With the latches on
the clock of the run they follow, ``reg_clk`` has lockup latches only at the
partition entries, far along the strip, and its tree reached them 165 ps
after its earliest register. The ECO had lifted early latches and never
advanced late ones.

The 40 differing bits were the memory test's pass and map, which had lost
their reset in the MBIST mend, and the stations' new record registers and
the lane and register block bits copied from them: they kept what the first
dump shifted in, through the functional reset before the second.

Mends for top-eco-23 (91d6882): pass and the map clear two core cycles into
a core reset, after done has dropped; the record registers reset with the
lane; and on extracted parasitics the ECO gives every ``reg_clk`` register
leaf that is more than 40 ps before the latest latch delay buffers after its
driver.
