signoff-7: the partition's whole sign-off, SIGNOFF PASS
=======================================================

The layout of run final-9 (RTL frozen at commit 3c89f43, the logic of b746714)
was signed off again as a whole, with ``-j 6`` and ``--record``, from commit
fc9c6c9, after the three stale pending rows of signoff-6 were removed. The only
source change since signoff-6 is the removal of the port buffer's assertion,
which synthesis ignores, so the layout is unchanged. It took 1 hour 31 minutes
beside a design rule run of the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, routing
     - pass
   * - equiv, rtl, lvs, crossings (8 of 8), drc (41 of 204 windows)
     - pass
   * - slack
     - pass, 90 of 90 items; worst setup +14.7 ps at SS (``host_rsp_ready``
       to a port buffer pointer), worst hold +11.2 ps at FF
   * - clocks
     - pass, 20 of 20; port registers within 8.0 ps of their mean at SS
   * - bench, coverage
     - pass; 99.71% of lines, 98.85% of branches
   * - mutants
     - pass; 28 of 30 (93.3%) and 15 of 20 in control logic (75%)
   * - gatesim
     - pass, 20 of 20
   * - power, ir
     - pass; 50.84 mW on the workload at TT; 0.393% on VDD and 0.348% on VSS
       against 0.5%
   * - electrical, corners, parasitics, sdc, constrained, exceptions, goals
     - pass

::

    PASS  slack        90 of 90 items passed, 2679 s
    PASS  drc          3 of 3 items passed, 4288 s
    PASS  mutants      2 of 2 items passed, 4770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` equal those of
signoff-6. The routed utilization stays at 54.0%, one point over the 53% that
sizes the outline. No sign-off check judges it; the floorplan check in CI
allows 40 to 60%. The trial outline-1 shows the outline that meets it.
