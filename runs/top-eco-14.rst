top-eco-14: the trunk trimmed to the partitions' pins, reg_clk lockups lifted
=============================================================================

Two findings on top-eco-13, both read with sign-off's extraction
(``build/signoff/ime_top/parasitics``, run top-signoff-5):

* Sign-off's figure ``clock_skew_ns``, 124 ps, which no limit judges, is the
  spread of ``reg_clk`` at SS over the top's 141 ``reg_clk`` clock pins. The
  registers lie within 20 ps of each other; the scan lockup latches on
  ``reg_clk`` run from 82 ps before their mean (``scan_lockup_9_1`` and
  ``scan_lockup_8_1``, 986.1 ps) to 40 ps after it (``scan_lockup_5_1``,
  1,110.1 ps). The project's skew check measured the core clock only. Run on
  ``reg_clk`` it reads 130.5 ps at SS and fails the 100 ps budget; ``tck``
  read 10.0 ns until the script took the falling edge at the test clock's
  output register, whose tree inverts.
* The partitions' clock pins at SS spread from 861.2 ps (channel 7) to
  884.0 ps (channel 1). Stage by stage, the trunk's west half is slower
  than its east twin everywhere, by up to 9.4 ps on ``clock_trunkw_2_clk``,
  which ran 71 of its 91 um on M4: the entry from the port held the M6
  tracks of the trunk's row over 423 to 506 um.

Trial top-entry-1 moved the entry to row 4 (``TRUNK_ENTRY_ROW``), rebuilding
from the clock tree. The trunk's west half then ran on M6 throughout, but the
entry reached the balance point 26.6 ps later (499.4 against 472.8 ps at
SS), every west stage stayed 2 to 6 ps slower than its east twin, and the
pins' spread grew to 30.1 ps (881.5 to 911.6 ps, base layout, sign-off's
extraction of the base). On that extraction the first three west trunk nets
carry 0.0056 to 0.0064 pF of coupling against 0.0039 to 0.0042 pF for their
east twins. The trial was not adopted and the entry stays in row 12.

Changes (commits 7e0b18f, 698241e, bb75699):

* The ECO trims the trunk on sign-off's extraction before it balances the
  stations: at each split, from the root down, the repeaters of the half
  whose pins arrive later on average take, last first, the regular, low or
  super-low ``BUFx12f`` that brings the two halves' means nearest, until
  within 1 ps. One flavour step on one repeater is 13 to 25 ps at SS
  (measured on ``clock_trunkw_4``, ``clock_trunkww_1`` and
  ``clock_trunkww_2``), so the 6 ps between channels 0 and 1 and channels
  2 and 3 is left.
* The ECO lifts early ``reg_clk`` lockup latches as it lifts the core
  clock's, against the mean of ``reg_clk``'s edge-triggered registers.
* One procedure inserts the stations' delay chains and the lockup latches'
  delay buffers; the threshold trim reads only its own station's registers.
  Rebuilt from the clock tree with these changes, the base layout (before
  the ECO) is the same file as top-eco-13's (SHA-256 of ``4_cts.odb``,
  ``5_route.odb``, ``6_final.def`` and ``6_final.v`` compared), since the
  tree step there only removes delay buffers.
* ``make check-skew-ime_top`` measures ``clk``, ``reg_clk`` and ``tck`` at SS
  and FF, and the skew script reads each pin on the edge that the source's
  rise makes there.

ECO (``build/ime_top/flow/logs/asap7/ime_top/eco/eco.log``): the trunk's
first split had the west half 18.1 ps late; ``clock_trunkw_4`` took the low
threshold and left 3.9 ps. Each station gained one delay buffer (station 7
two), 11 core-clock and 29 ``reg_clk`` lockup latches got one to four delay
buffers, 1,391 hold buffers went to the low threshold, and 2,307 nets were
rerouted, with no routing violation left.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction)
     - top-eco-13
     - top-eco-14
   * - partition clock pins at SS (ECO's own reading)
     - 861.2 to 884.0 ps
     - 861.2 to 869.8 ps
   * - core clock across the hierarchy, SS / FF
     - 84.4 / 72.8 ps
     - 68.8 / 66.7 ps
   * - earliest and latest core clock pin at SS
     - station 0 register 1,096.5, partition 1 macro 1,180.9
     - station 2 register 1,096.5, partition 1 macro 1,165.3
   * - top's own core clock, SS / FF
     - 25.9 / 21.0 ps
     - 26.1 / 22.4 ps
   * - top's ``reg_clk``, SS / FF
     - 130.5 ps at SS (FF not read)
     - 48.9 / 41.6 ps
   * - top's ``tck``, SS / FF
     - 7.2 ps at SS (FF not read)
     - 7.2 / 5.7 ps
   * - partition's own skew (final-11), SS / FF
     - 26.8 / 22.9 ps
     - 26.8 / 22.9 ps
   * - flat timing, 8 mode and corner items
     - pass; setup 0 ps at SS, hold +9.0 ps at FF
     - pass; setup +11.5 ps at SS, hold +5.2 ps at FF
   * - sign-off slack (96 items), electrical (25), crossings (19), ``--only``
     - pass, setup 0 ps (a lockup latch borrows), hold +10.9 ps
     - pass, setup +16.4 ps, hold +6.9 ps
   * - top standard cells, hold buffers
     - 41,185, 19,439
     - 41,404, 19,601
   * - SLVT share
     - 15.8%
     - 21.1%
   * - scan (16 chains, up to 4,761 flops), reset, MBIST
     - pass
     - pass

On top-signoff-6's extraction of this layout the stations' mean register
arrivals lie 1.3 ps before to 7.0 ps after the west block's at SS (station 0
latest), where the ECO's own reading after its balance, with its new nets
unextracted, was 0.9 ps before to 2.0 ps after.

The ``--only`` run is ``build/signoff-only/ime_top14``; the project's checks
read it (``TOP_SIGNOFF_DIR`` and ``FLAT_SDC_DIR``). The ECO's first build
took its base sign-off run from top-eco-13's, since the base layout was the
same file; ``make eco-ime_top`` from an empty ``build/ime_top/eco`` then ran
that sign-off again and rebuilt the same ``eco.sdc`` and the same
``6_final.def``, ``6_final.v`` and ``6_final.odb`` (SHA-256 compared), which
top-signoff-6 signed.

The trim moves the pins of channels 0 to 3 about 14 ps earlier, so the
top's paths into those partitions lose that much setup. The ECO's setup
repair met 797 failing ends (638 in top-eco-13, worst -7 ps against -14 ps)
by resizing 3,236 cells (607 up, 1,804 down, 825 to another threshold,
against 127 in top-eco-13). The super-low cells grew by 2,256, most of them
``HB1xp67`` (23 to 1,580) and ``BUFx3`` (5,266 to 5,782), and the SLVT share
rose from 15.8% to 21.1%, against the 32% limit. The narrow-window swap took
1,391 hold buffers to the low threshold, as before. This cost was not
weighed further.
