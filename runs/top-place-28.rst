top-place-28: reset assertion over two periods
==============================================

After run 27 every failing end of the top came from ``rst_n``: the host and
scheduler handshakes of channels 2 to 7, the ``rst_n`` pins of partitions 3
to 7 and the lanes of stations 4 to 7. The reset trunk needs about 870 ps to
reach station 7, so the one-period bound could not be met by any placement.

Each partition and station releases its own reset, and each port is gated by
the synchronizer of the logic behind it, so the gate and the reset of that
logic start together wherever the falling edge arrives. The bound on the
assertion is therefore two core periods, and the interface states that a
channel closes its links at most two cycles after ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Mode (SS, placement estimate)
     - Run 27 setup / hold (ps)
     - Run 28 setup / hold (ps)
   * - func
     - -746.6 / 12.8
     - 69.6 / 12.8
   * - capture
     - 68.9 / 12.8
     - 69.6 / 12.8
   * - mbist
     - -746.6 / 12.8
     - 69.6 / 12.8
   * - shift
     - 637.3 / -13.3
     - 637.7 / -13.3

The shift-mode hold miss is the removal check of ``reg_rst_n`` into its
synchronizer with ideal clocks, left to hold repair after the clock tree. The
placed check of the top still fails on two timer warnings (tied ``chan_id``
pins of the partitions' timing models, and a path delay ending at a lockup
latch), which are listed as open. The top's clock tree and routing were not
run.
