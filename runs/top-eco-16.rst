top-eco-16: delay cells for the top's hold repair (trial, not adopted)
=====================================================================

top-eco-14 carries 19,601 hold buffers, almost half of the top's 41,404
standard cells. They are ``BUFx2`` and ``BUFx4`` because the flow's list of
cells not to use, ``*xp*_ASAP7*``, bars the kit's weak cells and with them
the delay cells ``HB1xp67`` to ``HB4xp67``. The ECO, which reads the
libraries without that list, had already used ``HB1xp67`` and ``HB2xp67``.

The trial freed the four delay cells for the tree step's hold repair, in a
copy of the top's build from its placement, with the flow of commit c4079a5
otherwise unchanged:

::

    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    repair_timing_helper

It then ran the clock tree, routing and the ECO as ``make final-ime_top
eco-ime_top`` does, and the sign-off alone on slack, electrical and
crossings (run ``ime_top-hb1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-14
     - top-eco-16
   * - hold buffers, tree step / global route / ECO
     - 17,628 / 1,843 / 252
     - 7,401 / 3,823 / 757
   * - hold cells in the final layout
     - 19,601
     - 11,387
   * - their area
     - 1,485 um2
     - 951 um2
   * - standard cells of the top
     - 41,404
     - 32,738
   * - SLVT share
     - 21.1% (8,745 cells)
     - 23.1% (7,554 cells)
   * - setup / hold, sign-off
     - +16.4 / +6.9 ps
     - -7.5 / +6.8 ps
   * - crossings, electrical
     - pass
     - pass

The one setup miss is the handshake input ``host_rsp_ready[2]`` into
channel 2, at SS in every mode but shift: the port's 450 ps budget, then
``BUFx2``, two ``HB3xp67`` and an ``HB1xp67`` to the partition's pin. The
ECO read it at -7.2 ps of setup with 5.8 ps of hold at FF, so the setup and
hold windows, less the ECO's 5 ps hold margin, do not overlap, and no swap
could serve. Three other handshake ends short of setup were mended by the
ECO's threshold swaps. A finer step in the ECO (a delay cell one size
smaller, or a ``BUFx2`` below ``HB1xp67``, when the low-threshold twin
breaks the hold margin) changed nothing on that end. The 5 ps margin covers
the 4 to 6 ps by which flat timing reads hold into the partitions worse, so
it was not lowered.

The delay cells cost the handshake inputs, whose windows were already narrow
(review finding P1), a little of their room. Adopting them needs those ends
kept on buffers, or a wider window there. A second try at the tree step
took the delay cells on every path with under 15 ps of setup back out and
repaired those ends again with buffers alone: 3,846 delay cells gave way to
9,321 buffers (12,876 hold buffers at the tree step against 17,628), since
hold repair leaves most port paths near zero setup on the estimates. It
was not carried past the tree step. Mending the few ends that sign-off's
extraction finds short, in the ECO, looks the better course. Flat timing, skew,
drc and the whole sign-off were not run on the trial; scan, reset and MBIST
on its netlists passed.
