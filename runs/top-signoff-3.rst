top-signoff-3: the top's whole sign-off, SIGNOFF OPEN
=====================================================

The top of run top-eco-8, with the partition of final-9, was signed off as a
whole with ``-j 8`` and ``--record`` from commit 40e4f86, after the
partition's run signoff-7 said PASS. Against top-signoff-2 the layout is the
same. The RTL differs only by the port buffer's removed assertion. The macro
models now take their faults from one package and can also hold a coupling
fault, and the bench's stuck-bit run in channel 2's tag macro also carries a
coupling fault in channel 1's check-byte macro. It took 2 hours 5 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, routing, lvs
     - pass
   * - equiv, rtl
     - pass, with the partitions' scan inputs held at 0
   * - slack
     - pass, 96 of 96 items; worst setup +7.4 ps at SS and worst hold +7.8
       ps at FF, both on host request data into a partition
   * - electrical, clocks (44 of 44), crossings (19 of 19), corners
     - pass
   * - bench, coverage, gatesim
     - pass; gatesim 24 of 24 from random starts and all ones
   * - power, ir
     - pass; 412.7 mW; 1.77% on VDD and 1.74% on VSS against 1.9%
   * - levels
     - pass, on signoff-7's PASS
   * - mutants
     - open; 25 of 30 (83.3%) on the all-modules draw against 26, 17 of 20
       in control logic
   * - drc
     - open; the same 7,334 M4.W.3 markers as in top-signoff-2, listed as a
       limit of the sign-off command

::

    OPEN  mutants      1 of 2 items passed, 5557 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  drc          3 of 4 items passed, 7484 s
            fail rule/M4.W.3: 7334 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ime_top (not signed off): 27 passed; open: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

The coupling fault catches the mutant that had dropped bit 2 of each byte
from the data inversion in channel 1's BIST port. With that bit constant
inside a background, rows 0 and 1 never differ on it, so the march cannot
see the two rows shorted. The five survivors left change no output: two
reset values that are never read, the entry register's extra loads in the
cache's idle state, the tweak store's clear value, and the scheduler
response skid, whose output ready is tied high in the partition. The prover
cuts the design at instances and did not settle them.

The M4.W.3 markers all lie on the M4 enclosures of the partitions' macro-grid
vias over the memory macros. The sign-off draws a black box's LEF pins into
the merged GDS, and sets aside markers inside their extent, only for the
top's own instances. Naming the macros' LEF views in the top's configuration
left the GDS windows byte for byte the same. ``make
check-drc-nested-ime_top`` places the nested macros' pins at the top and
finds every one of the 7,334 markers inside them. With one marker moved 60 um
east, off the macros, it fails::

    failing rules: M4.W.3
    markers within a nested memory macro's pins on their layer: 7334
    markers elsewhere: 0
    nested macro drc: PASS
