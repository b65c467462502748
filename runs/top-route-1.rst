top-route-1: the top's first routing and the power grid at the partition edges
===============================================================================

The first detailed route of the top ended with 716 violations, all but eleven
of them on supply shapes just below the partitions' south edges (y = 6.1 to
6.3 um): 500 V6 cut spacing faults between the core grid's M6 to M7 vias and
206 M5 spacing and end-of-line faults between the core grid's M5 straps and
the signal wires reaching the partitions' M5 pins. The core grid's VSS strap
at y = 6.039 to 6.327 um ran 0.15 um below every partition, and its straps
ended against the partitions' edges. The final report then stopped on seven
shorts (RCX-0577) and wrote no parasitics.

::

    Violations left: 500 Cut Spacing on V6, 153 Metal Spacing on M5, 53 Lef58EolKeepOut on M5,
    2 Short on M4, 2 Short on M6, 1 Corner Spacing on M3, 1 Corner Spacing on M4, 1 Cut Spacing on V3.

The partitions' own grid now has a halo of 0.6 um, so the core grid stops
that far short of each partition. The next route (top-route-2) ended with no
violation after five passes, and the GDS was merged with the partitions'.

.. list-table::
   :header-rows: 1

   * - Top, routed
     - top-route-1
     - top-route-2
   * - router violations
     - 716
     - 0
   * - global route overflow after repair
     - 399 tracks
     - 266 tracks
   * - final report
     - stopped (RCX-0577)
     - written

The remaining global-route overflow lies at the partitions' corners in the
bands, in M2, M4 and M6, and the detailed router cleared it.
