top-clock-1: core clock trunk on the placed top
===============================================

The trunk of the clock plan is built by the clock tree stage's hook of the
top. It was tried on the placed and legalized top of run top-place-21, outside
the flow, with the tree builder then run only on the nine leaf nets and the
clocks propagated on placement estimates. The flow's own clock tree stage has
not been run at the top.

The script found the balance point at 664.356 um and a repeater pitch of
88.344 um, half the partition step. It placed 8 repeaters from the west edge
to the balance point, 7 on every branch to a partition pin, 7 on the matched
branch back to the west block, and one sibling beside each partition pin for
its station. All are ``BUFx12f_ASAP7_75t_R`` in row 12 of the south band.

::

    clock trunk: balance point 664.356 um, pitch 88.344 um, 8 leaves and the west branch
    [INFO CTS-0901]  Latency 200.1 - 229.3 ps, skew 29.1 ps, largest slew at a register 64.2 ps, wire 5428 um
    [INFO CTS-0901]  Latency 51.5 - 63.8 ps, skew 12.3 ps, largest slew at a register 44.1 ps, wire 252 um

The first line is the west block's tree below the matched branch, and the
second a typical station's tree below its sibling buffer. The trunk alone
balanced the partition pins within 6 ps, but the top's registers were 120 to
170 ps apart, because the west block's tree is much deeper than a station's.
The partition's registers sit a further 197 to 216 ps (SS) and 127 to 136 ps
(FF) below the pin, by the clock tree path of the partition's abstract. One
``BUFx2`` now follows the matched branch, and two follow each station's
sibling, which brings all three groups together.

.. list-table::
   :header-rows: 1

   * - Arrival at the registers' clock pins (ps)
     - SS, trunk alone
     - SS, with delays
     - FF, with delays
   * - partition pins
     - 959 to 965
     - 959 to 965
     - 600 to 605
   * - partition registers, by the abstract
     - 1,156 to 1,181
     - 1,156 to 1,181
     - 727 to 741
   * - west block on ``clk``
     - 1,085 to 1,115
     - 1,182 to 1,206
     - 724 to 735
   * - stations
     - 1,010 to 1,052
     - 1,113 to 1,206
     - 665 to 743
   * - lockup latches
     - 1,007 to 1,033
     - 1,107 to 1,185
     - 661 to 711
   * - spread over all of these
     - 174
     - 99
     - 82

The spread is just inside the 100 ps budget at SS and within it at FF. It is
set by the stations, whose trees differ by up to 90 ps because their loads
differ. The report_clock_skew figure (318 ps) is not comparable, since it
takes each partition pin as a register without the partition's own tree.
Registers and latches on ``reg_clk`` and ``tck`` are left out of the table.

Not done: the flow's clock tree stage and its timing repair, routing of the
trunk with a non-default rule, the typical corner, flat timing through the
partitions, and the partition's own latency from its routed tree rather than
its abstract.
