top-eco-17: delay cells for hold, buffers on the narrow ends (trial, ready for a whole run)
=========================================================================================

top-eco-16 freed the kit's delay cells for the tree step's hold repair and
left one handshake input 7.5 ps short of setup. A delay cell costs more of
its FF delay at SS than a buffer does, so on the few ends where setup and
hold leave little room it is the wrong cell. In this trial the ECO, once it
has sign-off's extraction, swaps the delay cells on every path with under
10 ps of setup to ``BUFx2`` of the same threshold voltage (1,248 cells), and
then bars the delay cells, so that its hold repair (2,625 buffers) and the
window swaps work with buffers alone. The tree step and routing are those
of top-eco-16. The change is on the branch ``top-hold-delay-cells``
(commits 67e8d90 and 44f0360, on c4079a5); ``main`` still builds
top-eco-14.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-14
     - top-eco-17
   * - hold cells
     - 19,601 (1,485 um2)
     - 13,262 (1,111 um2)
   * - standard cells of the top
     - 41,404
     - 34,625
   * - SLVT share
     - 21.1%
     - 21.8%
   * - sign-off slack (``--only``), setup / hold
     - +16.4 / +6.9 ps
     - +12.9 / +7.2 ps, 96 of 96
   * - flat timing, setup at SS / hold at FF
     - +11.5 / +5.2 ps
     - +6.8 / +6.0 ps, 8 of 8
   * - skew across the hierarchy, SS / FF
     - 68.8 / 66.7 ps
     - 78.6 / 71.0 ps
   * - top ``clk``, ``reg_clk``, ``tck`` at SS
     - 26.1, 48.9, 7.2 ps
     - 26.9, 48.7, 6.3 ps

The sign-off's electrical and crossings checks pass (run ``ime_top-hb3``),
and so do scan shift through the 16 chains, reset from an unknown state and
MBIST (12,040 cycles) on the routed netlists. The skew across the hierarchy
rose by 10 ps at SS: its earliest pin is now a register of station 0 at
1,075 ps (1,097 ps in top-eco-14, a register of station 2), and its latest a
staging macro of channel 2 at 1,154 ps (1,165 ps in channel 1). The cause
was not traced. The whole sign-off, with drc, lvs,
power, IR drop and gate-level simulation, was not run on this layout. On
the branch, ``make final-ime_top eco-ime_top`` from top-eco-14's placement
rebuilt the judged layout file for file (SHA-256 of the base and ECO DEF and
the ECO's netlist); a build from an empty folder was not tried.
