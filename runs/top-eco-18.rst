top-eco-18: first layout of the repairs
=========================================

The build folder was gone on this machine, so both levels were built from
an empty folder. The partition (final-12) was synthesized, placed and routed
from the mended RTL in about six minutes, with no route violations. The top
was built on its views with the new stitch (lockup latches on the clock of
the run they follow) and the ECO as it stood, and judged by the sign-off's
``--only slack,electrical,crossings`` (run ``top1``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - 92 of 96. Setup -34.9 ps at SS from station 1's tag register to
       partition 0's ``evt_ready``, through the tag compare. Output hold
       -14.4 ps at FF in shift on ``scan_out[0]`` from ``u_csr_if``, a chain
       that ends on ``reg_clk`` against an output timed from ``clk``'s
       registers
   * - electrical
     - 13 of 25, 13 pins over the 0.32 ns slew limit at SS. Worst: the reset
       input of station 2's synchronizer at 0.81 ns, behind an ``HB1xp67``
       that the ECO's design repair had put on the reset branch
   * - crossings
     - 17 of 19. Two entries named sources that no longer cross: with the
       latches on the source's clock, the crossing starts at the latch

Mends for the next layouts: each station registers, beside the tag, whether
the next slot belongs to the station west of it, so ``evt_ready`` is a flop
and a gate again; in shift a chain's ``scan_out`` is also timed from
``reg_clk``'s registers, and a path is judged against the clock that launches
it; the ECO's design repair keeps off the weak cells; the two crossing entries
drop the stale sources.

To see the stitch fault that the new scan check looks for, the placement of
this design was made again in a trial build with the old stitch script, and
the project's scan check was run on that placed netlist with the routed
partition:

::

  flush 0 (clk 0 late, reg_clk 0 late): 16 chains, 0 mismatches
  flush 1 (clk 0 late, reg_clk 200 late): 16 chains, 37544 mismatches
  flush 2 (clk 200 late, reg_clk 0 late): 16 chains, 0 mismatches

With the old stitch only the hops from a ``clk`` run to a ``reg_clk`` run
have a latch on the destination's clock, so only a late ``reg_clk`` loses
bits. That version of the check printed the lag in units of 10 ps (200 is
2 ns); it now prints nanoseconds.
