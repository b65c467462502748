top-signoff-4: the top on the wider outline
============================================

Whole sign-off of ``ime_top`` with ``--record`` at commit 0587c64, on the
layout of top-eco-10 with the partition of final-11 (signed off in
signoff-9). It ran 135 minutes at ``-j 8``, beside a clean-clone CI run and
the rebuild of top-eco-11.

::

    FAIL  crossings    18 of 19 items passed, 1152 s
            fail synchroniser/u_csr_if.request_level: ... stage 1 of 2
            (u_csr_if.u_sync_to_reg.first_stage[0]) must feed one flip-flop of its own clock and
            nothing else, and feeds scan_out[5], u_csr_if.u_sync_to_reg.sync_out[0]
    FAIL  ir           1 of 2 items passed, 3364 s
            fail drop/VDD: 1.9283 % (at most 1.9), 13.5 mV at gen_channel[7].u_channel (1388.62, 61.955)
    OPEN  mutants      1 of 2 items passed, 5623 s
    OPEN  drc          3 of 4 items passed, 8104 s
            fail rule/M4.W.3: 9695 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL ime_top (not signed off): 25 passed; failed: crossings, ir; open: mutants, drc

Slack passed in all 96 items (hold +6.0 ps; setup 0 ps where a lockup latch
borrows time), and electrical, equiv, rtl, lvs, clocks, bench, coverage,
gate-level simulation (24 of 24), power (413.5 mW) and ``levels`` against
signoff-9 passed.

* crossings: chain 5 ended at its port on a synchronizer's first stage. The
  scan stitch is mended in commit d2cb6ef, and top-eco-11 passes crossings
  by ``signoff run --only`` (``runs/top-eco-11.rst``).
* ir: the die grew by 24 um, and the east end lay 48 um past the last bump
  column. The bump array is centred on the die from commit fa1daae; on
  top-eco-11 the drop is then 1.716% on VDD and 1.815% on VSS (``--only
  power,ir``, with this partition's power).
* mutants: 25 of 30 on the all-modules draw, the same five survivors as in
  top-signoff-3, on the pending row.
* drc: the tool row was tried again. The markers are the same kind, now
  9,695 over the nested macros of the wider partitions (7,334 before).
  ``make check-drc-nested-ime_top`` finds all of them inside the nested
  macros' M4 pins, and fails with one marker moved 60 um east.

No whole sign-off of top-eco-11 was made in this session.
