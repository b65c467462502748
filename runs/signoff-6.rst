signoff-6: the partition's whole sign-off on the layout of final-9
==================================================================

The partition of run final-9 (the frozen RTL of commit b746714, port buffers
kept through repair, tag macro straps of 0.216 um) was signed off as a whole
with ``-j 6`` and ``--record`` from commit c071394, while the top's layout
runs shared the machine. It took 1 hour 42 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, routing
     - pass
   * - equiv, rtl, lvs, crossings (8 of 8), drc (258 rules)
     - pass
   * - slack
     - pass, 90 of 90 items; worst setup +14.7 ps at SS (``host_rsp_ready``
       to a port buffer pointer), worst hold +11.2 ps
   * - clocks
     - pass; port registers within 8.0 ps of their mean at SS
   * - bench, coverage
     - pass; 99.71% of lines, 98.85% of branches
   * - mutants
     - pass; 28 of 30 (93.3%) and 15 of 20 in control logic (75%)
   * - gatesim
     - pass, 20 of 20
   * - power
     - pass, 50.84 mW on the workload at TT
   * - ir
     - every drop passes: 0.393% on VDD (2.75 mV), 0.348% on VSS (2.44 mV),
       against 0.5%; the check failed on the two pending rows for the tag
       macro's drop, which this run showed stale
   * - electrical
     - every slew and load passes, and every port has its buffer; the check
       failed on the pending row for ``chan_id[1]``, which this run showed
       stale
   * - record
     - failed on the pending row for the old cell count; the run recorded
       its figures (46,240 synthesized cells) in ``runs/signoff.csv``

::

    PASS  slack        90 of 90 items passed, 2597 s
    FAIL  ir           2 of 4 items passed, 5224 s
            fail pending/drop/VDD: nothing fails under the pending row ime_channel:ir:drop/VDD: remove the row
    PASS  mutants      2 of 2 items passed, 5620 s
    SIGNOFF FAIL ime_channel (not signed off): 26 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The three stale rows were removed after the run. The verdict is FAIL all the
same, so the partition is not signed off, and the top's ``levels`` check,
which needs the partition's run to say PASS on the same GDS and RTL, stays
open until the next whole run of the partition. No check failed on the
design.
