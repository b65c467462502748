outline-1: a wider partition for 53% utilization (trial, not adopted)
=====================================================================

The routed partition of final-9 fills 54.0% of its core, one point over the
53% that sizes the outline. The trial widened the partition by 3.024 um, from
168.48 to 171.504 um at the same 112.32 um height (``DIE_AREA 0 0 171.504
112.32``, ``CORE_AREA 0.216 0.27 171.288 112.05``), which keeps the width on
the top's 0.432 um placement step. The top grew by eight steps of the
partition pitch, which became 179.712 um with 8.208 um channels (``DIE_AREA 0
0 1473.336 125.28``, ``CORE_AREA 0.216 0.27 1473.12 125.01``). Nothing else
changed: same RTL, constraints and flow settings, from commit ecefb32. A
first try at 172.8 um gave 52.4%.

Both levels were taken to GDS in a separate build and judged by
``signoff run --only`` and the project's checks. No whole sign-off was run.
The top's figures below come from its second ECO, in which the delay cells
were barred during the setup repair (see below); the first gave the same
slew misses and also passed every slack item.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-9 / top-eco-8
     - outline-1
   * - partition utilization, routed
     - 54.0%
     - 52.97% (core 19,122 um2, cells 8,017 um2)
   * - partition setup / hold, sign-off slack, 90 items
     - +14.7 / +11.2 ps
     - +12.7 / +12.0 ps, all pass
   * - partition clock skew (SS / FF)
     - 23.0 / 16.1 ps
     - 38.7 / 25.0 ps
   * - top setup / hold, sign-off slack, 96 items
     - all pass
     - +7.8 / +3.1 ps, all pass
   * - top electrical
     - pass
     - fail: 3 pins at 0.350 ns against 0.32 ns slew
   * - skew across the hierarchy (SS / FF)
     - 94.4 / 66.8 ps
     - 121.1 / 83.9 ps, fails the 100 ps budget at SS
   * - flat timing, func at SS
     - +1.4 ps
     - -17.1 ps, ``host_req_addr[118]`` to channel 3's landing register

::

    clk at SS: 80547 clock pins, earliest 1023.3 ps at scan_lockup_2_2/CLK,
    latest 1144.4 ps at gen_channel[0].u_channel/u_stage.u_high.u_macro/rclk
    clock skew 121.1 ps, budget 100 ps
    FAIL: clock skew above the budget

The partition meets 53% with slack at every corner, so the outline works for
the partition alone. At the top the latest clock pin hardly moved (1,144.4
ps against 1,147.6 ps in top-eco-8), but the earliest did: the scan lockup
latch ``scan_lockup_2_2`` sees the clock at 1,023.3 ps, where the earliest
pin of top-eco-8 (``scan_lockup_14_2``) saw it at 1,053.2 ps. The lockups
hang on the nearest trunk leaf; where this one sits on its leaf was not
looked at. The top's own pins span 94.0 ps as before, and the
partition's own skew grew from 23.0 to 38.7 ps at SS. The fix lies in the
branch that serves the lockups, and perhaps in the station delays
(``TRUNK_STATION_DELAYS``, set from the arrivals of run top-clock-2). The
flat setup miss on a partition's landing register was not traced further. The three slew misses come from the ECO's hold
repair, which sized the repair buffer ``load_slew6601`` (a BUFx5) down to the
delay cell HB1xp67 ahead of two buffers; barring the delay cells during the
ECO's setup repair alone left it unchanged. A third ECO ran the slew repair
again after the hold repair, followed by a second short hold repair: it
buffered 146 nets, yet sign-off read the same three pins at 0.350 ns, so the
ECO's own timing does not see them over its limit less the 30% margin. That
difference is the next thing to find. The trial is not adopted, and the
signed-off layouts keep the 168.48 um outline.

Second try: a tighter partition tree
------------------------------------

Both ends of the 121 ps lay on channel 0's leaf of the trunk: the lockup
latch, and the partition's latest sink (its staging macro, 301.2 ps below the
pin at SS against 287.6 ps in final-9). The leaf's tree balances the lockup
against the pin's latency in the partition's timing view, not against its
latest sink, so the partition's own skew adds to the spread. The partition
was taken from its placement again with ``CTS_ARGS = -max_skew 25`` in place
of 60, and the top from its placement with the new views.

.. list-table::
   :header-rows: 1

   * - Figure
     - first try
     - ``-max_skew 25``
   * - partition clock skew (SS / FF)
     - 38.7 / 25.0 ps
     - 21.8 / 18.0 ps
   * - partition utilization; setup / hold, 90 items
     - 52.97%; +12.7 / +12.0 ps
     - 53.08%; +12.7 / +9.0 ps, all pass
   * - skew across the hierarchy (SS / FF)
     - 121.1 / 83.9 ps
     - 78.1 / 68.8 ps, pass
   * - top electrical
     - 3 slew misses
     - pass
   * - top setup / hold, sign-off slack, 96 items
     - +7.8 / +3.1 ps
     - +4.4 / -7.8 ps: 4 of 96 items fail
   * - flat timing, func at SS
     - -17.1 ps
     - -6.1 ps, ``host_req_data[531]`` to channel 4's landing register

::

    fail hold/func/FF: -0.007822 ns (at least 0), host_rsp_ready[0] to
    gen_channel[0].u_channel/host_rsp_ready; 4 of 7509 endpoints miss,
    by 0.02459 ns in all

The hold misses are the handshake inputs of channel 0, timed from the west
block's reference register. The ECO's hold repair found 58 ends and left
these four, because its 10 ps setup margin bars more buffers there. The
skew across the hierarchy is now better than in top-eco-8. The remaining
misses are port windows of a few picoseconds, which the ECO has to close
against the new trees. This try is not adopted either.

Adopted
-------

The second try's partition was taken into the main line unchanged. Its top
closed once the ECO swapped the regular-threshold hold buffers on the
narrow windows for super-low ones and repaired setup to 20 ps; the diagnosis
and the figures are in ``runs/top-eco-9.rst``.
