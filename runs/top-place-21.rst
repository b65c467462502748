top-place-1 to top-place-21: the top through global placement
==============================================================

The first placement of the top used the stock flow with its timing-driven
global placement. That placement repeatedly rebuffered the long nets of the
strip and kept some 10,000 buffers, about 1,070 um2, most of them in the 8 um
channels between the partitions. The west block's gates followed them, so a
path between two west-block registers ran 390 um east and back.

::

    -1582.9  26  u_spine.rec_chan[1]$_DFF_P_/QN -> u_regs.err_count[382]$_SDFFE_PP0P_/D
               1154.2  383.5 1007.7 v _09759_/A1 (OA332x1_ASAP7_75t_SL)

The placer's rebuffering is now off at the top, and a hook after global
placement does the buffering. The causes found on the way, and their fixes,
were these:

- buffer_ports put 311 buffers under each partition's scheduler pins in one
  row, and the legalizer pushed them sideways, so each port net ran along the
  band. Global routing overflowed by 395,789 tracks. The buffers are now fixed
  under their pins in the two outermost rows, and the overflow fell to 5,095.
- The legalizer keeps every cell that is not a member out of a region. The
  stations' regions covered the whole south band, so repair buffers landed in
  the channels, and the west block's gates were pushed out of the west block.
  Gates whose neighbours all lie in one region now join it, and a station's
  region ends 60 um past its partition's west edge.
- The scan hop from the west block into each band run crosses up to 1.3 mm in
  one cycle. The general repair buffered it every 180 um with small cells and
  missed by 137 ps. It now gets ``BUFx12f`` repeaters every 80 um, and the
  lockup latches sit next to their loads.
- Repair aimed at the reset assertion paths, which cannot close, and left the
  rest. It now runs in the functional and then the capture view, without
  reset assertion into data and port gating and without ``scan_out``. When
  those nets were left to it, it traded their buffers for area, and the reset
  took 2.7 ns to channel 7, which failed even shift mode at 10 ns. The reset
  trunk and the scan output repeaters are now held against it.

Timing is by placement estimates at SS with the project's constraints, and
runs 5 to 21 use the partition's abstract. The partition's abstract was rewritten during this
work, and run 21 used the one written at 22:05. The run-19 database, timed
three times while the abstract was being rewritten, gave a functional WNS of
-1,599, -1,566 and -1,841 ps, all on reset paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-5
     - top-place-7
     - top-place-21
   * - partition views
     - stand-in
     - abstract
     - abstract
     - abstract
   * - func WNS (ps)
     - -1,582.9
     - -975.1
     - -1,386.2
     - -1,151.5
   * - func TNS (ps)
     - -1,810,918
     - -800,527
     - -1,491,229
     - -1,561,289
   * - func WNS without reset assertion and scan_out (ps)
     - not run
     - -7.3
     - -137.2
     - 0.0
   * - the same by global-route estimate (ps)
     - not run
     - not run
     - -178.3
     - 0.0
   * - worst hold, ideal clocks (ps)
     - 19.5
     - 54.1
     - 44.8
     - 56.3
   * - global route overflow (tracks)
     - not run
     - 395,789
     - 5,095
     - 489
   * - global route wire length (um)
     - not run
     - 1,354,593
     - 348,506
     - 329,402

Run 21 has 15,971 cells beside the taps (2,198 um2) and fills 85.1% of the
core with the partitions. Its global route leaves no area of the die above
107% of what detailed routing can fill, and the tightest is the pin corner of
channel 0 at (43.3, 5.7) um.

What still misses in run 21, by mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - Start, end, span, levels
     - Cause
   * - func, mbist
     - -1,151.5
     - ``rst_n`` to ``u_csr_if.core_rdata`` and 199 other west-block
       registers, through inverter ``_08596_`` at x = 655 um and back,
       1.3 mm, 33 levels
     - reset assertion bounded to one period by ``set_max_delay`` from
       ``rst_n``, and a single inverted reset shared by the west block and
       the stations
   * - func, mbist, capture
     - -619.1
     - ``gen_channel[7]/scan_out[1]`` to ``scan_out[15]`` on the west edge,
       1.28 mm, 19 levels; channels 2 to 7
     - a 400 ps output budget at 1 ns behind a partition clock-to-output of
       240 ps
   * - capture
     - -126.7
     - ``u_scan_clear.u_sync_mode_core.sync_out`` (x = 29 um) to station 7's
       ``bc_out_data`` (x = 1,290 um), 1.26 mm, 28 levels
     - the scan-entry clear reaches every station in one cycle
   * - flow only
     - -2,018.7
     - ``scan_en`` to station and MBIST scan enables, up to 1.3 mm
     - 400 ps input budget at 1 ns on a signal that switches only at 100 MHz

Shift mode meets with 611 ps to spare. The reset recovery into station 7's
synchronizer meets with 147 ps. Typical and fast corners, hold with a real
clock tree, and the mbist mode's own paths beyond the reset were not looked
at. The placed checks of the make rule still fail, because ``rst_n`` and
``reg_rst_n`` have no input delay in the flow constraints, and the partitions'
``rst_n`` pins and the two scan-mode synchronizers after ``test_mode`` are
unconstrained endpoints.
