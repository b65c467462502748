synth-2 to synth-6: first counts and the round stages
=====================================================

The first synthesis of the whole partition (synth-2, ``ROUND_STAGES = 2``)
gave 50,673 cells and 7,337 um2 of cells, against the plan's 27,000 cells and
4,400 um2. The XTS engine alone was 18,873 cells and the sequencer 17,991. The
plan's figure of 4,100 flops left out the sequencer's 16-entry table (a line
number and 64 check bits in each entry), the engine's slot and result queues
and the registered link ports, and the partition has about 9,000.

At ``ROUND_STAGES = 1`` the partition synthesized to 43,876 cells (a separate
run at commit 87b67bc), the setting nearest the plan, and the unit bench still
met both throughput goals (49.3 cycles for an encrypted line against 50, 88.4
for a partial write against 90). The package was set to 1 at commit 1eddd59.

The worst paths on the way were high-fanout selects rather than logic depth:

::

    -390.4  u_xts.entry_insert -> u_xts.g_ring[0].round.sub_state[75]   (one register driving 270 mux inputs)
    -178.1  u_xts.entry_insert -> ... sub_state[43]                      (the direction select ahead of every S-box)
    -201.0  rst_n -> u_seq.slot_busy[2]                                  (reset from the top across the strip)

The insert select and the direction now travel as one register copy per byte
lane, and each partition and spine station has its own reset synchronizer.
synth-6 met the clock by the synthesis estimate (+4 ps), with 7.0% SLVT cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Round stages
     - Cells
     - Cell area (um2)
     - Worst slack (ps, estimate)
   * - synth-2
     - 2
     - 50,673
     - 7,337
     - -77
   * - synth-5
     - 1
     - 44,282
     - 6,399
     - -136 (reset path)
   * - synth-6
     - 1
     - 43,896
     - 6,367
     - +4

The top's own logic is 8,266 cells (synth-4) against the planned 12,000.
