signoff-11: the partition of the repairs, laid out again and signed off
=========================================================================

The partition was built from an empty folder with the mended sequencer
(flush done behind the scheduler port, cache queues in turn, events counted
per kind) as final-12: 46,762 synthesized cells against 46,240, routed with
no violations, and the hand-off views written one corner a session. Whole
sign-off with ``--record`` at commit b97e37a; it ran 43 minutes at ``-j 8``,
for most of that time beside the top's layout runs.

::

    PASS  slack        90 of 90 items passed, 624 s
    PASS  bench        13 of 13 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 2033 s
    PASS  gatesim      20 of 20 items passed, 2111 s
    PASS  mutants      2 of 2 items passed, 2336 s
    PASS  ir           2 of 2 items passed, 2372 s
    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (final-11)
     - signoff-11 (final-12)
   * - synthesized cells
     - 46,240
     - 46,762
   * - setup / hold slack
     - +9.7 / +5.6 ps
     - +17.9 / +8.6 ps
   * - power at TT
     - 50.94 mW
     - 50.60 mW
   * - IR drop, VDD / VSS
     - 0.348% / 0.324%
     - 0.303% / 0.314%
   * - mutants, all / control
     - 28 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - lines / branches
     - 99.71% / 98.85%
     - 99.71% / 98.88%
   * - copy of 96 lines, cycles a line
     - 21.88
     - 20.89

The bench figures of the throughput runs are unchanged (49.8, 48.5, 89.06,
4.00 and 6.75 at ``L = 96``). The copy between two regions got faster with
the cache's queues in turn. The draw of mutants differs from signoff-10's
with the RTL; its survivors on the all-modules draw are a tag macro address
bit under the memory test's select, a stuck busy bit of the last staging
slot, and a reset value of a table entry's error bits.

The project's checks on final-12, with the parasitics of the ``--only`` run
``ch1`` on the same layout: skew 22.7 ps at SS and 19.3 ps at FF, two chains
of 4,570 flops that shift clean, and the reset check from an unknown state
pass.
