top-eco-8: the top on the frozen partition, with port timing closed
===================================================================

The top was placed, routed and repaired three times on the views of partition
run final-9 (runs top-eco-6 to top-eco-8). Each run was judged by the sign-off
command's slack and electrical checks on its own layout, and by the project's
skew, flat timing, scan, reset and MBIST checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-6
     - top-eco-7
     - top-eco-8
   * - setup / hold slack before the ECO (SS / FF)
     - +8.5 / +7.6 ps
     - +33.5 / -0.2 ps
     - as top-eco-7
   * - sign-off slack after the ECO
     - all items pass
     - setup -2.1 ps (68 ends), output setup -8.8 ps (5 ends)
     - 96 of 96 items pass
   * - slew over 0.32 ns at SS
     - 9 pins, at most 0.50 ns
     - none
     - none
   * - skew across the hierarchy (SS / FF)
     - 103.2 / 49.9 ps
     - 92.9 / 64.5 ps
     - 94.4 / 66.8 ps
   * - flat timing, worst setup at SS
     - not run
     - -93.1 ps
     - +1.4 ps

In top-eco-6 a third delay buffer on the west branch had moved the top's
registers (1,096 to 1,167 ps at SS) past the partitions' (1,064 to 1,114 ps),
so the west branch went back to two. The slew misses were on wires of 70 to
100 um in the south band behind small repair buffers or between scan hop
repeaters, and the estimates had passed them. The repair now splits wires at
100 um and the hops come every 60 um.

In top-eco-7 the ECO's hold repair took the last few picoseconds of setup
from data inputs and from five ``sched_req_data`` outputs, whose partition
pins now pass through the port buffer's multiplexer. Flat timing showed the
same outputs 93 ps short, through a chain of repair buffers between the
partition's pin and the port 6.5 um below it. In top-eco-8 the ECO repairs
setup first and keeps hold repair 10 ps clear of setup, which cleared both.

::

    PASS  slack        96 of 96 items passed, 466 s
    FAIL  electrical   25 of 26 items passed, 466 s
            fail pending/slew/*: nothing fails under the pending row ime_top:electrical:slew/*: remove the row
    func at SS, 8 partitions with parasitics: worst setup 1.4 ps, worst hold 30.1 ps
    func at FF, 8 partitions with parasitics: worst setup 190.3 ps, worst hold 11.2 ps

The electrical check failed only on the pending row for the slew misses of
top-signoff-1, which was then removed. The routed top has 40,400 cells of its
own, 19,881 of them hold buffers, and an SLVT share of 18.3%. Its 16 chains
hold 4,758 to 4,761 flops and shift clean on the routed netlists, the
four-state reset check passes, and MBIST finishes in 12,040 core cycles with
an empty failing-macro map.
