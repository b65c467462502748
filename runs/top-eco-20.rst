top-eco-19 to top-eco-21: the ECO on the layout with the early tag compare
=============================================================================

The top was laid out again with the tag compared a cycle early in the
station to the east (RTL b0c4ddd). Its base layout, before the ECO, met
setup in every item and missed hold on a few port ends (-93 ps at SS on
``sched_req_ready[0]``), as a base usually does. Three forms of the ECO were
run on that one base.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Run
     - ECO
     - Result
   * - top-eco-19
     - design repair with the weak cells barred, and a second design repair
       after the setup repair
     - the second repair added 196 buffers by the south band; detailed
       routing left 196 violations after 19 passes and the final report
       stopped on extraction faults. Not judged
   * - top-eco-20
     - design repair with the weak cells barred, once
     - routed clean. Sign-off (run ``top2``): setup -152.3 ps at SS from
       partition 0's ``evt_valid`` to station 0's ``lane_out_valid``, 23
       pins over the slew limit, crossings 19 of 19
   * - top-eco-21
     - weak cells barred through the design and the setup repair
     - routed clean. Sign-off (run ``top3``): setup -100.3 ps on
       ``sched_req_ready[0]`` into partition 0, 11 pins over the slew limit
       (``evt_valid`` of partition 1 among them), crossings 19 of 19

In top-eco-20 the path from ``evt_valid`` ran 170 um east to a gate placed by
station 1's neighbour and back: the lane's multiplexer took its select and
the through record from the station to the east, and only ``evt_valid``
from its own partition, so the placer put it by the next station, and the
setup repair had sized a buffer on it down to ``HB1xp67``. Barring the weak
cells from the setup repair as well (top-eco-21) took the worst slew from
0.66 to 0.38 ns, but the event outputs still ran long.

The cause was in the RTL, so each station now takes its partition's record
into a register of its own and sends it in the channel's slot (0e1d19f).
``evt_ready`` is the station's empty flag and the lane reads only station
flops. The ECO keeps the weak cells barred through design and setup repair,
without the second design repair, and in shift the SE inputs keep the hold
exception between ``clk`` and ``reg_clk`` with the D inputs, since two
``reg_clk`` ends were 13 ps short on the internal scan enable in top-eco-20.
