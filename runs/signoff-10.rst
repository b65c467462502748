signoff-10: the partition signed off again with the checked macro models
========================================================================

Whole sign-off of ``ime_channel`` with ``--record`` at commit a75ee69, on the
same layout as signoff-9 (final-11). The run was made because the macro
models changed: a fault's bit, value and row are now checked against the
macro, and the coupling fault can join any two neighbouring rows. The
partition's own bench arms no fault, so its figures were expected to stay
as they were. It ran 83 minutes at ``-j 8``, beside a drc draw of the top and
CI.

::

    PASS  slack        90 of 90 items passed, 2893 s
    PASS  bench        13 of 13 items passed, 3679 s
    PASS  drc          3 of 3 items passed, 4374 s
    PASS  gatesim      20 of 20 items passed, 4433 s
    PASS  mutants      2 of 2 items passed, 4659 s
    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - signoff-10
   * - setup / hold slack
     - +9.7 / +5.6 ps
     - +9.7 / +5.6 ps
   * - power at TT
     - 50.94 mW
     - 50.94 mW
   * - IR drop
     - 0.348%
     - 0.348%
   * - mutants, all / control
     - 28 of 30 / 15 of 20
     - 28 of 30 / 15 of 20
   * - lines / branches
     - 99.71% / 98.85%
     - 99.71% / 98.85%

Of the report's 133 figures, every one but the bench's simulation time
(28.3 s against 28.6 s) equals signoff-9's. The drc ran on 44 of the 216
windows with the default seed, as in signoff-9.
