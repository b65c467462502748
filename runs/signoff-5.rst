signoff-5: the partition's whole sign-off on the layout of final-5
==================================================================

The partition of run final-5 (commit 7cf7d47: the rewritten RTL, the reset
bypass as an AO22 cell, every output port on its own net) was signed off as a
whole, with ``-j 4`` while the top's runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, routing
     - pass
   * - equiv, rtl, lvs, crossings
     - pass
   * - slack
     - pass, 90 of 90 items (setup and hold in four modes at SS, TT, FF)
   * - bench, coverage
     - pass
   * - power
     - pass, 49.9 mW
   * - electrical
     - fail: ``chan_id[1]`` reaches logic with no buffer between
   * - ir
     - fail: 0.558% (3.91 mV) at the tag macro against 0.5%
   * - drc
     - pass, on 41 of the die's 204 windows that the deck draws
   * - gatesim
     - pass, 20 of 20
   * - mutants
     - both bars met: 27 of 30 over all modules (90%), 15 of 20 in control
       logic (75%); the item failed only on the pending row that the
       mutants' earlier failure had left, which has since been removed
   * - record
     - fail: 45,067 synthesized cells against 43,896 recorded in run
       signoff-2, beyond the 878 allowed; a whole run with ``--record`` has
       not been made since

The port-buffer miss is new. Earlier layouts had a buffer on every input
port, and timing repair took out the one on ``chan_id[1]``, which the top
ties to a constant. The flow should hold the port buffers against repair.

The drop at the tag macro did not move from run signoff-3. The macro grid's
straps were asked to run through a 1.62 um halo to the M6 strap below the
6 um macro, but the grid builder keeps an instance grid's straps within the
macro (they still span y = 2.544 to 8.016 um), so the macro's whole current
still rises through the vias of one M6 strap of each supply.

The verdict was SIGNOFF FAIL with 25 checks passed: mutants (the stale
pending row), electrical and record failed, and ir stayed open on its
pending rows.
