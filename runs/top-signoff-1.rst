top-signoff-1: the first sign-off of the routed top
===================================================

The sign-off command ran on the top of run top-eco-4 (partition views of run
final-5) in all four modes, with every check but ``drc``, ``mutants``,
``bench``, ``coverage`` and ``crossings``. The design rule check of the
merged GDS was left out because it holds all eight partitions flat; bench
and coverage run in CI on the same RTL, mutants in a run of their own, and
crossings in a run of their own after its entries were rewritten.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs, routing, grid, placement, structure, macros, size, design
     - pass
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass (clocks 44 of 44, sdc 40 of 40, constrained 33 of 33)
   * - gatesim
     - pass, 20 of 20 (ten runs on the synthesized and the final netlist)
   * - power, ir
     - pass; the top's own cells draw 5.9 mW; IR 0.62% (VDD) and 0.73% (VSS)
       fed at 68 points a net under the bumps
   * - slack
     - fail: setup -6.8 ps at SS (30 ends), hold -75.9 ps at SS (19 ends)
       and -65.7 ps at FF (28 ends), all on port feedthroughs into the
       partitions
   * - electrical
     - fail: 7 pins over the 0.32 ns slew limit at SS, at most 0.337 ns, on
       the partitions' scan outputs
   * - equiv, rtl
     - fail: 16 of 2,888 partition inputs differ, the partitions' scan_in
       pins, which the top's stitching joins to its lockup latches
   * - crossings (separate run on the same layout)
     - fail: 17 of 19 items; every crossing is taken by an entry, and two
       synchronizers fail because a chain ends on or passes through a first
       stage

::

    fail setup/func/SS: -0.006763 ns, host_req_data[104] to gen_channel[0].u_channel/host_req_data[104]; 30 of 7575 endpoints miss
    fail hold/func/SS: -0.07587 ns, host_rsp_ready[2] to gen_channel[2].u_channel/host_rsp_ready; 19 of 7509 endpoints miss
    fail hold/func/FF: -0.06567 ns, sched_req_ready[0] to gen_channel[0].u_channel/sched_req_ready; 28 of 7509 endpoints miss

The hold misses are the handshake inputs of finding P1, which have no window
at the top's ports, and the repair then chose setup on the data pins beside
them. The scan-input mismatch in equiv and rtl is a limit of the
configuration: ``[[inserted]]`` names ports of the top, and the partitions'
pins cannot be named there (the run that tried it stopped with "matches no
port of the final netlist"). The scan shift simulation through all 16 chains
on the routed netlists stands in for those pins. The slew misses are on the
long wires from the partitions' scan outputs to the band's lockup latches,
which the top's repair did not buffer.

The verdict was SIGNOFF FAIL with 18 checks passed. Three more items failed
only because of how the run was cut: ``levels`` wants a run of the
partition's own that has judged its GDS, and the partition's run
(signoff-5) was still going; ``goals`` needs the MBIST figure from the bench,
which this run left out; ``record`` needs a row in ``runs/signoff.csv``,
which only a whole run with ``--record`` writes.
