top-place-23 to top-place-27: local reset gates and chains that end in the west block
==================================================================================

These runs place the top after the change that gives every spine station its
own reset synchronizer and its own copy of test_mode for the scan-entry clear.
They use the partition's abstract as it stood at the start, and time the
placement by placement estimates at SS with the project's constraints.

Three causes were left from run 21. Run 27 removes the first two, and the
third is now a matter of the constraints alone.

- Synthesis made one inverter of ``rst_n`` for the reset muxes of the west
  block and of the stations, and the placer put it at x = 655 um. The
  placement hook now finds the reset net from the ``rst_n`` port and gives
  every gate on it one copy for each region that it feeds (the west block,
  or the band beside one partition). It places each copy at the middle of its
  loads, ahead of the reset trunk, so every copy takes the nearest trunk tap.
  Run 27 made six copies of the shared inverter (``_08980_`` in this
  netlist), and no west-block register misses any longer.

  ::

      -1151.5  33 rst_n -> u_csr_if.core_rdata[15]$_SDFFE_PP0P_/D     (run 21)
       -617.4  17 rst_n -> gen_channel[7].u_channel/rst_n              (run 27)

- Every chain now ends on a west-block register beside its ``scan_out`` pin.
  A chain runs from ``scan_in`` through its share of the west block's ``clk``
  registers and half its share of the ``reg_clk`` ones, a lockup beside the
  partition, the partition's chain, a lockup, its share of the band, a lockup,
  and the other half of its ``reg_clk`` share. This timer checks the scan
  input of a flop also when ``scan_en`` is held low, so a 1.3 mm hop with a
  lockup on it gets one core cycle in func and capture. The hop back from the
  band into ``clk`` registers missed by 79 ps (run 23), and the hop from
  ``clk`` registers into partition 7 by 145 ps (run 24). Both long hops now
  leave or reach a ``reg_clk`` run through a lockup on ``reg_clk``, so the
  first is a crossing under its one-period bound up to the lockup, and the
  second is timed at the 5 ns period. The floorplan check passes all 31 items, with
  chains of 134 to 137 top registers and four lockups each.

- The flow constraints now give ``rst_n`` and ``reg_rst_n`` an input delay of
  zero (the one-period bound counts from the pin), so the partitions'
  ``rst_n`` pins are timed under that bound. The blanket false path from
  ``test_mode`` is replaced by a bound of one shift period with no hold check,
  which also covers the mode synchronizers. Runs 23 to 26 held the
  synchronizers to one core period after the pin's 40% instead, and station 7
  missed that by 940 ps, because ``test_mode`` is spread by a chain of slew
  buffers. Scan enable paths are bounded by the shift period in the flow mode
  only, from the ``scan_en`` port and through ``u_scan_clear.scan_shift_en``.

Run 25 showed slews of up to 8.3 ns on the scan enable at stations 5 and 6 in
shift mode (run 21 had 142 slew misses of up to 1.8 ns on the same net). Both
timing repairs see the scan enable as a constant, so the hook now runs the
electrical repair again after them, with the case analysis removed. Run 26
and run 27 have no slew or capacitance misses in any mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-21
     - top-place-27
   * - func WNS (ps)
     - -1,151.5
     - -746.6
   * - func TNS (ps)
     - -1,561,289
     - -48,159
   * - func WNS without reset assertion (ps)
     - -619.1
     - 68.9
   * - mbist WNS (ps)
     - -1,151.5
     - -746.6
   * - capture WNS (ps)
     - -619.1
     - 68.9
   * - shift WNS (ps)
     - 611
     - 637.3
   * - shift worst hold, ideal clocks (ps)
     - 12.3
     - -13.3
   * - flow WNS (ps)
     - -2,018.7
     - -746.6
   * - func WNS by global-route estimate (ps)
     - -1,032.8
     - -508.2
   * - global route overflow (tracks)
     - 489
     - 196
   * - cells beside the taps
     - 15,971
     - 16,332
   * - floorplan check
     - 31 of 31
     - 31 of 31

What still misses in run 27 is reset assertion from ``rst_n`` under its
one-period bound, at 216 ends in func and mbist (the flow mode shows the same
worst end). In run 21 the reset trunk reached station 7 after 870 ps, because
BUFx12f repeaters every 80 um give about 0.65 ps/um across the strip. The ends that miss are the host and scheduler valid and
ready outputs of channels 2 to 7 (worst ``host_rsp_valid[7]``, 19 levels,
behind the 450 ps output budget), the ``rst_n`` pins of partitions 3 to 7
(worst channel 7, where the abstract asks for a setup of some 640 ps), and the
broadcast and lane registers of stations 4 to 7 behind their reset muxes. None of these can
meet one period across 1.3 mm, so the bound itself, or the way the ports are
gated on reset, has to be decided before the top can close.

The placed checks of the make rule still fail. Their setup report holds two
warnings. STA-3793 names the tied ``chan_id`` pins of the partitions and was
already there in run 21, and case analysis on those pins does not remove it.
STA-3582 says that the crossing bound ends at the lockup latch on the hop back
from the bands, and that the path behind it counts from the latch's opening,
which is the intended timing. Shift mode has a removal miss of 13.3 ps from
``reg_rst_n`` into ``u_reg_reset_sync`` with ideal clocks, which hold repair
after clock tree synthesis has to fix. Typical and fast corners, modes other than
func by global-route estimate, and hold with a built clock tree were not
looked at.
