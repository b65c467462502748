top-clock-2: the top's clock tree in the flow
=============================================

The clock tree stage of the top now runs the trunk script of run top-clock-1
inside the flow, on the placement of commit 3a47f78 with the partition views
of run final-3. The tree builder works only below the nine leaf nets of the
core clock and on the ``reg_clk`` and ``tck`` nets from their ports, which
the first version of the script left without a tree. The station branches now
carry five ``BUFx2`` in series and the west branch four, since the partition's
own tree grew from about 195 to 265 ps at SS.

::

    clock trunk: balance point 664.356 um, pitch 88.344 um, 8 leaves and the west branch
    clock_west_delay4_clk, 1479 sinks: latency 268.1 - 287.1 ps, skew 18.9 ps
    station branches, 87 to 138 sinks: latency 102.6 - 212.6 ps, skew 8.7 - 45.3 ps
    reg_clk, 142 sinks: latency 1079.9 - 1121.6 ps, skew 41.7 ps
    tck, 117 sinks: latency 149.5 - 161.5 ps, skew 12.0 ps

``reg_clk`` reaches 1.1 ns because the scan lockups on ``reg_clk`` lie along
the whole strip. A branch of their own from the port was tried: the west
block's register tree fell to 150 to 172 ps, but the lockups then sat 1.05 ns
after the registers they exchange shift data with (hold -1,201 ps before
repair), so the single tree was kept.

Two other trials were taken back. A trunk of ``BUFx16f`` at one repeater per
partition step, with the clock on M6 and M7, reached the partition pins at
808 ps against 783 ps, since the wire's own delay grows with the square of
the hop. Holding hold repair to the port feedthroughs by allowing setup
misses gave -181 ps of setup for no gain.

Interface windows
-----------------

The port budgets count from the mean arrival at the top's registers, which
is about 1.1 ns at SS, the same depth as the partition's registers behind
their pins. With 5% derates early and late, the reference register is seen
from 1,028 to 1,177 ps and a partition's clock pin from 780 to 887 ps, and
the timer gives no reconvergence credit to an input delay taken from a
reference pin. About 250 ps of each port path's period is therefore spent
on derate before the partition's own setup and hold are counted. For data
pins the window stays open, and hold repair pads it: the top carries about
16,000 hold buffers, most of them in chains on the host response and
scheduler response data. For the four handshake inputs of each channel
(``host_req_valid``, ``host_rsp_ready``, ``sched_req_ready``,
``sched_rsp_valid``) no window is left: inside the partition these pins feed
the sequencer's grant logic, and the partition's model needs 295 to 393 ps of
setup and hold together, against about 250 ps that remain. Those ends miss
setup by up to 54 ps at SS (run top-signoff-1).

The fix lies in the partition: the grants must not see the link's ready or
valid in the cycle it arrives, which needs a third entry in each port buffer
and a credit from registered state. It has not been made.
